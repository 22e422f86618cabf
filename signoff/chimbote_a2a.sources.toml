# Written by the top's power stage (flow/top/power.tcl); the sign-off configuration includes a copy
[power]
sources.VDD = [
  ["M9", 30.160, 20.535],
  ["M9", 30.160, 26.535],
  ["M9", 30.160, 94.535],
  ["M9", 30.160, 100.535],
  ["M9", 30.160, 106.535],
  ["M9", 30.160, 174.535],
  ["M9", 30.160, 180.535],
  ["M9", 30.160, 186.535],
  ["M9", 30.160, 254.535],
  ["M9", 30.160, 260.535],
  ["M9", 30.160, 266.535],
  ["M9", 50.160, 54.535],
  ["M9", 50.160, 60.535],
  ["M9", 50.160, 66.535],
  ["M9", 50.160, 134.535],
  ["M9", 50.160, 140.535],
  ["M9", 50.160, 146.535],
  ["M9", 50.160, 214.535],
  ["M9", 50.160, 220.535],
  ["M9", 50.160, 226.535],
  ["M9", 90.160, 20.535],
  ["M9", 90.160, 26.535],
  ["M9", 90.160, 94.535],
  ["M9", 90.160, 100.535],
  ["M9", 90.160, 106.535],
  ["M9", 90.160, 174.535],
  ["M9", 90.160, 180.535],
  ["M9", 90.160, 186.535],
  ["M9", 90.160, 254.535],
  ["M9", 90.160, 260.535],
  ["M9", 90.160, 266.535],
  ["M9", 130.160, 54.535],
  ["M9", 130.160, 60.535],
  ["M9", 130.160, 66.535],
  ["M9", 130.160, 134.535],
  ["M9", 130.160, 140.535],
  ["M9", 130.160, 146.535],
  ["M9", 130.160, 214.535],
  ["M9", 130.160, 220.535],
  ["M9", 130.160, 226.535],
  ["M9", 170.160, 20.535],
  ["M9", 170.160, 26.535],
  ["M9", 170.160, 94.535],
  ["M9", 170.160, 100.535],
  ["M9", 170.160, 106.535],
  ["M9", 170.160, 174.535],
  ["M9", 170.160, 180.535],
  ["M9", 170.160, 186.535],
  ["M9", 170.160, 254.535],
  ["M9", 170.160, 260.535],
  ["M9", 170.160, 266.535],
  ["M9", 210.160, 54.535],
  ["M9", 210.160, 60.535],
  ["M9", 210.160, 66.535],
  ["M9", 210.160, 134.535],
  ["M9", 210.160, 140.535],
  ["M9", 210.160, 146.535],
  ["M9", 210.160, 214.535],
  ["M9", 210.160, 220.535],
  ["M9", 210.160, 226.535],
  ["M9", 250.160, 20.535],
  ["M9", 250.160, 26.535],
  ["M9", 250.160, 94.535],
  ["M9", 250.160, 100.535],
  ["M9", 250.160, 106.535],
  ["M9", 250.160, 174.535],
  ["M9", 250.160, 180.535],
  ["M9", 250.160, 186.535],
  ["M9", 250.160, 254.535],
  ["M9", 250.160, 260.535],
  ["M9", 250.160, 266.535],
  ["M9", 290.160, 54.535],
  ["M9", 290.160, 60.535],
  ["M9", 290.160, 66.535],
  ["M9", 290.160, 134.535],
  ["M9", 290.160, 140.535],
  ["M9", 290.160, 146.535],
  ["M9", 290.160, 214.535],
  ["M9", 290.160, 220.535],
  ["M9", 290.160, 226.535],
  ["M9", 330.160, 20.535],
  ["M9", 330.160, 26.535],
  ["M9", 330.160, 94.535],
  ["M9", 330.160, 100.535],
  ["M9", 330.160, 106.535],
  ["M9", 330.160, 174.535],
  ["M9", 330.160, 180.535],
  ["M9", 330.160, 186.535],
  ["M9", 330.160, 254.535],
  ["M9", 330.160, 260.535],
  ["M9", 330.160, 266.535],
  ["M9", 370.160, 54.535],
  ["M9", 370.160, 60.535],
  ["M9", 370.160, 66.535],
  ["M9", 370.160, 134.535],
  ["M9", 370.160, 140.535],
  ["M9", 370.160, 146.535],
  ["M9", 370.160, 214.535],
  ["M9", 370.160, 220.535],
  ["M9", 370.160, 226.535],
  ["M9", 410.160, 20.535],
  ["M9", 410.160, 26.535],
  ["M9", 410.160, 94.535],
  ["M9", 410.160, 100.535],
  ["M9", 410.160, 106.535],
  ["M9", 410.160, 174.535],
  ["M9", 410.160, 180.535],
  ["M9", 410.160, 186.535],
  ["M9", 410.160, 254.535],
  ["M9", 410.160, 260.535],
  ["M9", 410.160, 266.535],
  ["M9", 450.160, 54.535],
  ["M9", 450.160, 60.535],
  ["M9", 450.160, 66.535],
  ["M9", 450.160, 134.535],
  ["M9", 450.160, 140.535],
  ["M9", 450.160, 146.535],
  ["M9", 450.160, 214.535],
  ["M9", 450.160, 220.535],
  ["M9", 450.160, 226.535],
  ["M9", 490.160, 20.535],
  ["M9", 490.160, 26.535],
  ["M9", 490.160, 94.535],
  ["M9", 490.160, 100.535],
  ["M9", 490.160, 106.535],
  ["M9", 490.160, 174.535],
  ["M9", 490.160, 180.535],
  ["M9", 490.160, 186.535],
  ["M9", 490.160, 254.535],
  ["M9", 490.160, 260.535],
  ["M9", 490.160, 266.535],
  ["M9", 530.160, 54.535],
  ["M9", 530.160, 60.535],
  ["M9", 530.160, 66.535],
  ["M9", 530.160, 134.535],
  ["M9", 530.160, 140.535],
  ["M9", 530.160, 146.535],
  ["M9", 530.160, 214.535],
  ["M9", 530.160, 220.535],
  ["M9", 530.160, 226.535],
  ["M9", 550.160, 20.535],
  ["M9", 550.160, 26.535],
  ["M9", 550.160, 94.535],
  ["M9", 550.160, 100.535],
  ["M9", 550.160, 106.535],
  ["M9", 550.160, 174.535],
  ["M9", 550.160, 180.535],
  ["M9", 550.160, 186.535],
  ["M9", 550.160, 254.535],
  ["M9", 550.160, 260.535],
  ["M9", 550.160, 266.535]
]
sources.VSS = [
  ["M9", 40.160, 54.535],
  ["M9", 40.160, 60.535],
  ["M9", 40.160, 66.535],
  ["M9", 40.160, 134.535],
  ["M9", 40.160, 140.535],
  ["M9", 40.160, 146.535],
  ["M9", 40.160, 214.535],
  ["M9", 40.160, 220.535],
  ["M9", 40.160, 226.535],
  ["M9", 60.160, 14.535],
  ["M9", 60.160, 20.535],
  ["M9", 60.160, 26.535],
  ["M9", 60.160, 94.535],
  ["M9", 60.160, 100.535],
  ["M9", 60.160, 106.535],
  ["M9", 60.160, 174.535],
  ["M9", 60.160, 180.535],
  ["M9", 60.160, 186.535],
  ["M9", 60.160, 254.535],
  ["M9", 60.160, 260.535],
  ["M9", 60.160, 266.535],
  ["M9", 100.160, 54.535],
  ["M9", 100.160, 60.535],
  ["M9", 100.160, 66.535],
  ["M9", 100.160, 134.535],
  ["M9", 100.160, 140.535],
  ["M9", 100.160, 146.535],
  ["M9", 100.160, 214.535],
  ["M9", 100.160, 220.535],
  ["M9", 100.160, 226.535],
  ["M9", 140.160, 14.535],
  ["M9", 140.160, 20.535],
  ["M9", 140.160, 26.535],
  ["M9", 140.160, 94.535],
  ["M9", 140.160, 100.535],
  ["M9", 140.160, 106.535],
  ["M9", 140.160, 174.535],
  ["M9", 140.160, 180.535],
  ["M9", 140.160, 186.535],
  ["M9", 140.160, 254.535],
  ["M9", 140.160, 260.535],
  ["M9", 140.160, 266.535],
  ["M9", 180.160, 54.535],
  ["M9", 180.160, 60.535],
  ["M9", 180.160, 66.535],
  ["M9", 180.160, 134.535],
  ["M9", 180.160, 140.535],
  ["M9", 180.160, 146.535],
  ["M9", 180.160, 214.535],
  ["M9", 180.160, 220.535],
  ["M9", 180.160, 226.535],
  ["M9", 220.160, 14.535],
  ["M9", 220.160, 20.535],
  ["M9", 220.160, 26.535],
  ["M9", 220.160, 94.535],
  ["M9", 220.160, 100.535],
  ["M9", 220.160, 106.535],
  ["M9", 220.160, 174.535],
  ["M9", 220.160, 180.535],
  ["M9", 220.160, 186.535],
  ["M9", 220.160, 254.535],
  ["M9", 220.160, 260.535],
  ["M9", 220.160, 266.535],
  ["M9", 260.160, 54.535],
  ["M9", 260.160, 60.535],
  ["M9", 260.160, 66.535],
  ["M9", 260.160, 134.535],
  ["M9", 260.160, 140.535],
  ["M9", 260.160, 146.535],
  ["M9", 260.160, 214.535],
  ["M9", 260.160, 220.535],
  ["M9", 260.160, 226.535],
  ["M9", 300.160, 14.535],
  ["M9", 300.160, 20.535],
  ["M9", 300.160, 26.535],
  ["M9", 300.160, 94.535],
  ["M9", 300.160, 100.535],
  ["M9", 300.160, 106.535],
  ["M9", 300.160, 174.535],
  ["M9", 300.160, 180.535],
  ["M9", 300.160, 186.535],
  ["M9", 300.160, 254.535],
  ["M9", 300.160, 260.535],
  ["M9", 300.160, 266.535],
  ["M9", 340.160, 54.535],
  ["M9", 340.160, 60.535],
  ["M9", 340.160, 66.535],
  ["M9", 340.160, 134.535],
  ["M9", 340.160, 140.535],
  ["M9", 340.160, 146.535],
  ["M9", 340.160, 214.535],
  ["M9", 340.160, 220.535],
  ["M9", 340.160, 226.535],
  ["M9", 380.160, 14.535],
  ["M9", 380.160, 20.535],
  ["M9", 380.160, 26.535],
  ["M9", 380.160, 94.535],
  ["M9", 380.160, 100.535],
  ["M9", 380.160, 106.535],
  ["M9", 380.160, 174.535],
  ["M9", 380.160, 180.535],
  ["M9", 380.160, 186.535],
  ["M9", 380.160, 254.535],
  ["M9", 380.160, 260.535],
  ["M9", 380.160, 266.535],
  ["M9", 420.160, 54.535],
  ["M9", 420.160, 60.535],
  ["M9", 420.160, 66.535],
  ["M9", 420.160, 134.535],
  ["M9", 420.160, 140.535],
  ["M9", 420.160, 146.535],
  ["M9", 420.160, 214.535],
  ["M9", 420.160, 220.535],
  ["M9", 420.160, 226.535],
  ["M9", 460.160, 14.535],
  ["M9", 460.160, 20.535],
  ["M9", 460.160, 26.535],
  ["M9", 460.160, 94.535],
  ["M9", 460.160, 100.535],
  ["M9", 460.160, 106.535],
  ["M9", 460.160, 174.535],
  ["M9", 460.160, 180.535],
  ["M9", 460.160, 186.535],
  ["M9", 460.160, 254.535],
  ["M9", 460.160, 260.535],
  ["M9", 460.160, 266.535],
  ["M9", 500.160, 54.535],
  ["M9", 500.160, 60.535],
  ["M9", 500.160, 66.535],
  ["M9", 500.160, 134.535],
  ["M9", 500.160, 140.535],
  ["M9", 500.160, 146.535],
  ["M9", 500.160, 214.535],
  ["M9", 500.160, 220.535],
  ["M9", 500.160, 226.535],
  ["M9", 540.160, 14.535],
  ["M9", 540.160, 20.535],
  ["M9", 540.160, 26.535],
  ["M9", 540.160, 94.535],
  ["M9", 540.160, 100.535],
  ["M9", 540.160, 106.535],
  ["M9", 540.160, 174.535],
  ["M9", 540.160, 180.535],
  ["M9", 540.160, 186.535],
  ["M9", 540.160, 254.535],
  ["M9", 540.160, 260.535],
  ["M9", 540.160, 266.535],
  ["M9", 560.160, 54.535],
  ["M9", 560.160, 60.535],
  ["M9", 560.160, 66.535],
  ["M9", 560.160, 134.535],
  ["M9", 560.160, 140.535],
  ["M9", 560.160, 146.535],
  ["M9", 560.160, 214.535],
  ["M9", 560.160, 220.535],
  ["M9", 560.160, 226.535]
]
