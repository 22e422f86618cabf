# Written by the top's power stage (flow/top/power.tcl); the sign-off configuration includes a copy
[power]
sources.VDD = [
  ["M9", 12.160, 14.535],
  ["M9", 12.160, 20.535],
  ["M9", 12.160, 26.535],
  ["M9", 6.160, 14.535],
  ["M9", 6.160, 20.535],
  ["M9", 6.160, 26.535],
  ["M9", 12.160, 94.535],
  ["M9", 12.160, 100.535],
  ["M9", 12.160, 106.535],
  ["M9", 6.160, 94.535],
  ["M9", 6.160, 100.535],
  ["M9", 6.160, 106.535],
  ["M9", 12.160, 174.535],
  ["M9", 12.160, 180.535],
  ["M9", 12.160, 186.535],
  ["M9", 6.160, 174.535],
  ["M9", 6.160, 180.535],
  ["M9", 6.160, 186.535],
  ["M9", 12.160, 254.535],
  ["M9", 12.160, 260.535],
  ["M9", 12.160, 266.535],
  ["M9", 6.160, 254.535],
  ["M9", 6.160, 260.535],
  ["M9", 6.160, 266.535],
  ["M9", 54.160, 54.535],
  ["M9", 54.160, 60.535],
  ["M9", 54.160, 66.535],
  ["M9", 48.160, 54.535],
  ["M9", 48.160, 60.535],
  ["M9", 48.160, 66.535],
  ["M9", 42.160, 54.535],
  ["M9", 42.160, 60.535],
  ["M9", 42.160, 66.535],
  ["M9", 54.160, 134.535],
  ["M9", 54.160, 140.535],
  ["M9", 54.160, 146.535],
  ["M9", 48.160, 134.535],
  ["M9", 48.160, 140.535],
  ["M9", 48.160, 146.535],
  ["M9", 42.160, 134.535],
  ["M9", 42.160, 140.535],
  ["M9", 42.160, 146.535],
  ["M9", 54.160, 214.535],
  ["M9", 54.160, 220.535],
  ["M9", 54.160, 226.535],
  ["M9", 48.160, 214.535],
  ["M9", 48.160, 220.535],
  ["M9", 48.160, 226.535],
  ["M9", 42.160, 214.535],
  ["M9", 42.160, 220.535],
  ["M9", 42.160, 226.535],
  ["M9", 96.160, 14.535],
  ["M9", 96.160, 20.535],
  ["M9", 96.160, 26.535],
  ["M9", 90.160, 14.535],
  ["M9", 90.160, 20.535],
  ["M9", 90.160, 26.535],
  ["M9", 84.160, 14.535],
  ["M9", 84.160, 20.535],
  ["M9", 84.160, 26.535],
  ["M9", 96.160, 94.535],
  ["M9", 96.160, 100.535],
  ["M9", 96.160, 106.535],
  ["M9", 90.160, 94.535],
  ["M9", 90.160, 100.535],
  ["M9", 90.160, 106.535],
  ["M9", 84.160, 94.535],
  ["M9", 84.160, 100.535],
  ["M9", 84.160, 106.535],
  ["M9", 96.160, 174.535],
  ["M9", 96.160, 180.535],
  ["M9", 96.160, 186.535],
  ["M9", 90.160, 174.535],
  ["M9", 90.160, 180.535],
  ["M9", 90.160, 186.535],
  ["M9", 84.160, 174.535],
  ["M9", 84.160, 180.535],
  ["M9", 84.160, 186.535],
  ["M9", 96.160, 254.535],
  ["M9", 96.160, 260.535],
  ["M9", 96.160, 266.535],
  ["M9", 90.160, 254.535],
  ["M9", 90.160, 260.535],
  ["M9", 90.160, 266.535],
  ["M9", 84.160, 254.535],
  ["M9", 84.160, 260.535],
  ["M9", 84.160, 266.535],
  ["M9", 132.160, 54.535],
  ["M9", 132.160, 60.535],
  ["M9", 132.160, 66.535],
  ["M9", 126.160, 54.535],
  ["M9", 126.160, 60.535],
  ["M9", 126.160, 66.535],
  ["M9", 132.160, 134.535],
  ["M9", 132.160, 140.535],
  ["M9", 132.160, 146.535],
  ["M9", 126.160, 134.535],
  ["M9", 126.160, 140.535],
  ["M9", 126.160, 146.535],
  ["M9", 132.160, 214.535],
  ["M9", 132.160, 220.535],
  ["M9", 132.160, 226.535],
  ["M9", 126.160, 214.535],
  ["M9", 126.160, 220.535],
  ["M9", 126.160, 226.535],
  ["M9", 174.160, 14.535],
  ["M9", 174.160, 20.535],
  ["M9", 174.160, 26.535],
  ["M9", 168.160, 14.535],
  ["M9", 168.160, 20.535],
  ["M9", 168.160, 26.535],
  ["M9", 162.160, 14.535],
  ["M9", 162.160, 20.535],
  ["M9", 162.160, 26.535],
  ["M9", 174.160, 94.535],
  ["M9", 174.160, 100.535],
  ["M9", 174.160, 106.535],
  ["M9", 168.160, 94.535],
  ["M9", 168.160, 100.535],
  ["M9", 168.160, 106.535],
  ["M9", 162.160, 94.535],
  ["M9", 162.160, 100.535],
  ["M9", 162.160, 106.535],
  ["M9", 174.160, 174.535],
  ["M9", 174.160, 180.535],
  ["M9", 174.160, 186.535],
  ["M9", 168.160, 174.535],
  ["M9", 168.160, 180.535],
  ["M9", 168.160, 186.535],
  ["M9", 162.160, 174.535],
  ["M9", 162.160, 180.535],
  ["M9", 162.160, 186.535],
  ["M9", 174.160, 254.535],
  ["M9", 174.160, 260.535],
  ["M9", 174.160, 266.535],
  ["M9", 168.160, 254.535],
  ["M9", 168.160, 260.535],
  ["M9", 168.160, 266.535],
  ["M9", 162.160, 254.535],
  ["M9", 162.160, 260.535],
  ["M9", 162.160, 266.535],
  ["M9", 216.160, 54.535],
  ["M9", 216.160, 60.535],
  ["M9", 216.160, 66.535],
  ["M9", 210.160, 54.535],
  ["M9", 210.160, 60.535],
  ["M9", 210.160, 66.535],
  ["M9", 204.160, 54.535],
  ["M9", 204.160, 60.535],
  ["M9", 204.160, 66.535],
  ["M9", 216.160, 134.535],
  ["M9", 216.160, 140.535],
  ["M9", 216.160, 146.535],
  ["M9", 210.160, 134.535],
  ["M9", 210.160, 140.535],
  ["M9", 210.160, 146.535],
  ["M9", 204.160, 134.535],
  ["M9", 204.160, 140.535],
  ["M9", 204.160, 146.535],
  ["M9", 216.160, 214.535],
  ["M9", 216.160, 220.535],
  ["M9", 216.160, 226.535],
  ["M9", 210.160, 214.535],
  ["M9", 210.160, 220.535],
  ["M9", 210.160, 226.535],
  ["M9", 204.160, 214.535],
  ["M9", 204.160, 220.535],
  ["M9", 204.160, 226.535],
  ["M9", 252.160, 14.535],
  ["M9", 252.160, 20.535],
  ["M9", 252.160, 26.535],
  ["M9", 246.160, 14.535],
  ["M9", 246.160, 20.535],
  ["M9", 246.160, 26.535],
  ["M9", 252.160, 94.535],
  ["M9", 252.160, 100.535],
  ["M9", 252.160, 106.535],
  ["M9", 246.160, 94.535],
  ["M9", 246.160, 100.535],
  ["M9", 246.160, 106.535],
  ["M9", 252.160, 174.535],
  ["M9", 252.160, 180.535],
  ["M9", 252.160, 186.535],
  ["M9", 246.160, 174.535],
  ["M9", 246.160, 180.535],
  ["M9", 246.160, 186.535],
  ["M9", 252.160, 254.535],
  ["M9", 252.160, 260.535],
  ["M9", 252.160, 266.535],
  ["M9", 246.160, 254.535],
  ["M9", 246.160, 260.535],
  ["M9", 246.160, 266.535],
  ["M9", 294.160, 54.535],
  ["M9", 294.160, 60.535],
  ["M9", 294.160, 66.535],
  ["M9", 288.160, 54.535],
  ["M9", 288.160, 60.535],
  ["M9", 288.160, 66.535],
  ["M9", 282.160, 54.535],
  ["M9", 282.160, 60.535],
  ["M9", 282.160, 66.535],
  ["M9", 294.160, 134.535],
  ["M9", 294.160, 140.535],
  ["M9", 294.160, 146.535],
  ["M9", 288.160, 134.535],
  ["M9", 288.160, 140.535],
  ["M9", 288.160, 146.535],
  ["M9", 282.160, 134.535],
  ["M9", 282.160, 140.535],
  ["M9", 282.160, 146.535],
  ["M9", 294.160, 214.535],
  ["M9", 294.160, 220.535],
  ["M9", 294.160, 226.535],
  ["M9", 288.160, 214.535],
  ["M9", 288.160, 220.535],
  ["M9", 288.160, 226.535],
  ["M9", 282.160, 214.535],
  ["M9", 282.160, 220.535],
  ["M9", 282.160, 226.535],
  ["M9", 336.160, 14.535],
  ["M9", 336.160, 20.535],
  ["M9", 336.160, 26.535],
  ["M9", 330.160, 14.535],
  ["M9", 330.160, 20.535],
  ["M9", 330.160, 26.535],
  ["M9", 324.160, 14.535],
  ["M9", 324.160, 20.535],
  ["M9", 324.160, 26.535],
  ["M9", 336.160, 94.535],
  ["M9", 336.160, 100.535],
  ["M9", 336.160, 106.535],
  ["M9", 330.160, 94.535],
  ["M9", 330.160, 100.535],
  ["M9", 330.160, 106.535],
  ["M9", 324.160, 94.535],
  ["M9", 324.160, 100.535],
  ["M9", 324.160, 106.535],
  ["M9", 336.160, 174.535],
  ["M9", 336.160, 180.535],
  ["M9", 336.160, 186.535],
  ["M9", 330.160, 174.535],
  ["M9", 330.160, 180.535],
  ["M9", 330.160, 186.535],
  ["M9", 324.160, 174.535],
  ["M9", 324.160, 180.535],
  ["M9", 324.160, 186.535],
  ["M9", 336.160, 254.535],
  ["M9", 336.160, 260.535],
  ["M9", 336.160, 266.535],
  ["M9", 330.160, 254.535],
  ["M9", 330.160, 260.535],
  ["M9", 330.160, 266.535],
  ["M9", 324.160, 254.535],
  ["M9", 324.160, 260.535],
  ["M9", 324.160, 266.535],
  ["M9", 372.160, 54.535],
  ["M9", 372.160, 60.535],
  ["M9", 372.160, 66.535],
  ["M9", 366.160, 54.535],
  ["M9", 366.160, 60.535],
  ["M9", 366.160, 66.535],
  ["M9", 372.160, 134.535],
  ["M9", 372.160, 140.535],
  ["M9", 372.160, 146.535],
  ["M9", 366.160, 134.535],
  ["M9", 366.160, 140.535],
  ["M9", 366.160, 146.535],
  ["M9", 372.160, 214.535],
  ["M9", 372.160, 220.535],
  ["M9", 372.160, 226.535],
  ["M9", 366.160, 214.535],
  ["M9", 366.160, 220.535],
  ["M9", 366.160, 226.535],
  ["M9", 414.160, 14.535],
  ["M9", 414.160, 20.535],
  ["M9", 414.160, 26.535],
  ["M9", 408.160, 14.535],
  ["M9", 408.160, 20.535],
  ["M9", 408.160, 26.535],
  ["M9", 402.160, 14.535],
  ["M9", 402.160, 20.535],
  ["M9", 402.160, 26.535],
  ["M9", 414.160, 94.535],
  ["M9", 414.160, 100.535],
  ["M9", 414.160, 106.535],
  ["M9", 408.160, 94.535],
  ["M9", 408.160, 100.535],
  ["M9", 408.160, 106.535],
  ["M9", 402.160, 94.535],
  ["M9", 402.160, 100.535],
  ["M9", 402.160, 106.535],
  ["M9", 414.160, 174.535],
  ["M9", 414.160, 180.535],
  ["M9", 414.160, 186.535],
  ["M9", 408.160, 174.535],
  ["M9", 408.160, 180.535],
  ["M9", 408.160, 186.535],
  ["M9", 402.160, 174.535],
  ["M9", 402.160, 180.535],
  ["M9", 402.160, 186.535],
  ["M9", 414.160, 254.535],
  ["M9", 414.160, 260.535],
  ["M9", 414.160, 266.535],
  ["M9", 408.160, 254.535],
  ["M9", 408.160, 260.535],
  ["M9", 408.160, 266.535],
  ["M9", 402.160, 254.535],
  ["M9", 402.160, 260.535],
  ["M9", 402.160, 266.535],
  ["M9", 456.160, 54.535],
  ["M9", 456.160, 60.535],
  ["M9", 456.160, 66.535],
  ["M9", 450.160, 54.535],
  ["M9", 450.160, 60.535],
  ["M9", 450.160, 66.535],
  ["M9", 444.160, 54.535],
  ["M9", 444.160, 60.535],
  ["M9", 444.160, 66.535],
  ["M9", 456.160, 134.535],
  ["M9", 456.160, 140.535],
  ["M9", 456.160, 146.535],
  ["M9", 450.160, 134.535],
  ["M9", 450.160, 140.535],
  ["M9", 450.160, 146.535],
  ["M9", 444.160, 134.535],
  ["M9", 444.160, 140.535],
  ["M9", 444.160, 146.535],
  ["M9", 456.160, 214.535],
  ["M9", 456.160, 220.535],
  ["M9", 456.160, 226.535],
  ["M9", 450.160, 214.535],
  ["M9", 450.160, 220.535],
  ["M9", 450.160, 226.535],
  ["M9", 444.160, 214.535],
  ["M9", 444.160, 220.535],
  ["M9", 444.160, 226.535],
  ["M9", 492.160, 14.535],
  ["M9", 492.160, 20.535],
  ["M9", 492.160, 26.535],
  ["M9", 486.160, 14.535],
  ["M9", 486.160, 20.535],
  ["M9", 486.160, 26.535],
  ["M9", 492.160, 94.535],
  ["M9", 492.160, 100.535],
  ["M9", 492.160, 106.535],
  ["M9", 486.160, 94.535],
  ["M9", 486.160, 100.535],
  ["M9", 486.160, 106.535],
  ["M9", 492.160, 174.535],
  ["M9", 492.160, 180.535],
  ["M9", 492.160, 186.535],
  ["M9", 486.160, 174.535],
  ["M9", 486.160, 180.535],
  ["M9", 486.160, 186.535],
  ["M9", 492.160, 254.535],
  ["M9", 492.160, 260.535],
  ["M9", 492.160, 266.535],
  ["M9", 486.160, 254.535],
  ["M9", 486.160, 260.535],
  ["M9", 486.160, 266.535],
  ["M9", 534.160, 54.535],
  ["M9", 534.160, 60.535],
  ["M9", 534.160, 66.535],
  ["M9", 528.160, 54.535],
  ["M9", 528.160, 60.535],
  ["M9", 528.160, 66.535],
  ["M9", 522.160, 54.535],
  ["M9", 522.160, 60.535],
  ["M9", 522.160, 66.535],
  ["M9", 534.160, 134.535],
  ["M9", 534.160, 140.535],
  ["M9", 534.160, 146.535],
  ["M9", 528.160, 134.535],
  ["M9", 528.160, 140.535],
  ["M9", 528.160, 146.535],
  ["M9", 522.160, 134.535],
  ["M9", 522.160, 140.535],
  ["M9", 522.160, 146.535],
  ["M9", 534.160, 214.535],
  ["M9", 534.160, 220.535],
  ["M9", 534.160, 226.535],
  ["M9", 528.160, 214.535],
  ["M9", 528.160, 220.535],
  ["M9", 528.160, 226.535],
  ["M9", 522.160, 214.535],
  ["M9", 522.160, 220.535],
  ["M9", 522.160, 226.535],
  ["M9", 570.160, 14.535],
  ["M9", 570.160, 20.535],
  ["M9", 570.160, 26.535],
  ["M9", 564.160, 14.535],
  ["M9", 564.160, 20.535],
  ["M9", 564.160, 26.535],
  ["M9", 570.160, 94.535],
  ["M9", 570.160, 100.535],
  ["M9", 570.160, 106.535],
  ["M9", 564.160, 94.535],
  ["M9", 564.160, 100.535],
  ["M9", 564.160, 106.535],
  ["M9", 570.160, 174.535],
  ["M9", 570.160, 180.535],
  ["M9", 570.160, 186.535],
  ["M9", 564.160, 174.535],
  ["M9", 564.160, 180.535],
  ["M9", 564.160, 186.535],
  ["M9", 570.160, 254.535],
  ["M9", 570.160, 260.535],
  ["M9", 570.160, 266.535],
  ["M9", 564.160, 254.535],
  ["M9", 564.160, 260.535],
  ["M9", 564.160, 266.535]
]
sources.VSS = [
  ["M9", 15.160, 54.535],
  ["M9", 15.160, 60.535],
  ["M9", 15.160, 66.535],
  ["M9", 9.160, 54.535],
  ["M9", 9.160, 60.535],
  ["M9", 9.160, 66.535],
  ["M9", 3.160, 54.535],
  ["M9", 3.160, 60.535],
  ["M9", 3.160, 66.535],
  ["M9", 15.160, 134.535],
  ["M9", 15.160, 140.535],
  ["M9", 15.160, 146.535],
  ["M9", 9.160, 134.535],
  ["M9", 9.160, 140.535],
  ["M9", 9.160, 146.535],
  ["M9", 3.160, 134.535],
  ["M9", 3.160, 140.535],
  ["M9", 3.160, 146.535],
  ["M9", 15.160, 214.535],
  ["M9", 15.160, 220.535],
  ["M9", 15.160, 226.535],
  ["M9", 9.160, 214.535],
  ["M9", 9.160, 220.535],
  ["M9", 9.160, 226.535],
  ["M9", 3.160, 214.535],
  ["M9", 3.160, 220.535],
  ["M9", 3.160, 226.535],
  ["M9", 51.160, 14.535],
  ["M9", 51.160, 20.535],
  ["M9", 51.160, 26.535],
  ["M9", 45.160, 14.535],
  ["M9", 45.160, 20.535],
  ["M9", 45.160, 26.535],
  ["M9", 51.160, 94.535],
  ["M9", 51.160, 100.535],
  ["M9", 51.160, 106.535],
  ["M9", 45.160, 94.535],
  ["M9", 45.160, 100.535],
  ["M9", 45.160, 106.535],
  ["M9", 51.160, 174.535],
  ["M9", 51.160, 180.535],
  ["M9", 51.160, 186.535],
  ["M9", 45.160, 174.535],
  ["M9", 45.160, 180.535],
  ["M9", 45.160, 186.535],
  ["M9", 51.160, 254.535],
  ["M9", 51.160, 260.535],
  ["M9", 51.160, 266.535],
  ["M9", 45.160, 254.535],
  ["M9", 45.160, 260.535],
  ["M9", 45.160, 266.535],
  ["M9", 93.160, 54.535],
  ["M9", 93.160, 60.535],
  ["M9", 93.160, 66.535],
  ["M9", 87.160, 54.535],
  ["M9", 87.160, 60.535],
  ["M9", 87.160, 66.535],
  ["M9", 81.160, 54.535],
  ["M9", 81.160, 60.535],
  ["M9", 81.160, 66.535],
  ["M9", 93.160, 134.535],
  ["M9", 93.160, 140.535],
  ["M9", 93.160, 146.535],
  ["M9", 87.160, 134.535],
  ["M9", 87.160, 140.535],
  ["M9", 87.160, 146.535],
  ["M9", 81.160, 134.535],
  ["M9", 81.160, 140.535],
  ["M9", 81.160, 146.535],
  ["M9", 93.160, 214.535],
  ["M9", 93.160, 220.535],
  ["M9", 93.160, 226.535],
  ["M9", 87.160, 214.535],
  ["M9", 87.160, 220.535],
  ["M9", 87.160, 226.535],
  ["M9", 81.160, 214.535],
  ["M9", 81.160, 220.535],
  ["M9", 81.160, 226.535],
  ["M9", 135.160, 14.535],
  ["M9", 135.160, 20.535],
  ["M9", 135.160, 26.535],
  ["M9", 129.160, 14.535],
  ["M9", 129.160, 20.535],
  ["M9", 129.160, 26.535],
  ["M9", 123.160, 14.535],
  ["M9", 123.160, 20.535],
  ["M9", 123.160, 26.535],
  ["M9", 135.160, 94.535],
  ["M9", 135.160, 100.535],
  ["M9", 135.160, 106.535],
  ["M9", 129.160, 94.535],
  ["M9", 129.160, 100.535],
  ["M9", 129.160, 106.535],
  ["M9", 123.160, 94.535],
  ["M9", 123.160, 100.535],
  ["M9", 123.160, 106.535],
  ["M9", 135.160, 174.535],
  ["M9", 135.160, 180.535],
  ["M9", 135.160, 186.535],
  ["M9", 129.160, 174.535],
  ["M9", 129.160, 180.535],
  ["M9", 129.160, 186.535],
  ["M9", 123.160, 174.535],
  ["M9", 123.160, 180.535],
  ["M9", 123.160, 186.535],
  ["M9", 135.160, 254.535],
  ["M9", 135.160, 260.535],
  ["M9", 135.160, 266.535],
  ["M9", 129.160, 254.535],
  ["M9", 129.160, 260.535],
  ["M9", 129.160, 266.535],
  ["M9", 123.160, 254.535],
  ["M9", 123.160, 260.535],
  ["M9", 123.160, 266.535],
  ["M9", 171.160, 54.535],
  ["M9", 171.160, 60.535],
  ["M9", 171.160, 66.535],
  ["M9", 165.160, 54.535],
  ["M9", 165.160, 60.535],
  ["M9", 165.160, 66.535],
  ["M9", 171.160, 134.535],
  ["M9", 171.160, 140.535],
  ["M9", 171.160, 146.535],
  ["M9", 165.160, 134.535],
  ["M9", 165.160, 140.535],
  ["M9", 165.160, 146.535],
  ["M9", 171.160, 214.535],
  ["M9", 171.160, 220.535],
  ["M9", 171.160, 226.535],
  ["M9", 165.160, 214.535],
  ["M9", 165.160, 220.535],
  ["M9", 165.160, 226.535],
  ["M9", 213.160, 14.535],
  ["M9", 213.160, 20.535],
  ["M9", 213.160, 26.535],
  ["M9", 207.160, 14.535],
  ["M9", 207.160, 20.535],
  ["M9", 207.160, 26.535],
  ["M9", 201.160, 14.535],
  ["M9", 201.160, 20.535],
  ["M9", 201.160, 26.535],
  ["M9", 213.160, 94.535],
  ["M9", 213.160, 100.535],
  ["M9", 213.160, 106.535],
  ["M9", 207.160, 94.535],
  ["M9", 207.160, 100.535],
  ["M9", 207.160, 106.535],
  ["M9", 201.160, 94.535],
  ["M9", 201.160, 100.535],
  ["M9", 201.160, 106.535],
  ["M9", 213.160, 174.535],
  ["M9", 213.160, 180.535],
  ["M9", 213.160, 186.535],
  ["M9", 207.160, 174.535],
  ["M9", 207.160, 180.535],
  ["M9", 207.160, 186.535],
  ["M9", 201.160, 174.535],
  ["M9", 201.160, 180.535],
  ["M9", 201.160, 186.535],
  ["M9", 213.160, 254.535],
  ["M9", 213.160, 260.535],
  ["M9", 213.160, 266.535],
  ["M9", 207.160, 254.535],
  ["M9", 207.160, 260.535],
  ["M9", 207.160, 266.535],
  ["M9", 201.160, 254.535],
  ["M9", 201.160, 260.535],
  ["M9", 201.160, 266.535],
  ["M9", 255.160, 54.535],
  ["M9", 255.160, 60.535],
  ["M9", 255.160, 66.535],
  ["M9", 249.160, 54.535],
  ["M9", 249.160, 60.535],
  ["M9", 249.160, 66.535],
  ["M9", 243.160, 54.535],
  ["M9", 243.160, 60.535],
  ["M9", 243.160, 66.535],
  ["M9", 255.160, 134.535],
  ["M9", 255.160, 140.535],
  ["M9", 255.160, 146.535],
  ["M9", 249.160, 134.535],
  ["M9", 249.160, 140.535],
  ["M9", 249.160, 146.535],
  ["M9", 243.160, 134.535],
  ["M9", 243.160, 140.535],
  ["M9", 243.160, 146.535],
  ["M9", 255.160, 214.535],
  ["M9", 255.160, 220.535],
  ["M9", 255.160, 226.535],
  ["M9", 249.160, 214.535],
  ["M9", 249.160, 220.535],
  ["M9", 249.160, 226.535],
  ["M9", 243.160, 214.535],
  ["M9", 243.160, 220.535],
  ["M9", 243.160, 226.535],
  ["M9", 291.160, 14.535],
  ["M9", 291.160, 20.535],
  ["M9", 291.160, 26.535],
  ["M9", 285.160, 14.535],
  ["M9", 285.160, 20.535],
  ["M9", 285.160, 26.535],
  ["M9", 291.160, 94.535],
  ["M9", 291.160, 100.535],
  ["M9", 291.160, 106.535],
  ["M9", 285.160, 94.535],
  ["M9", 285.160, 100.535],
  ["M9", 285.160, 106.535],
  ["M9", 291.160, 174.535],
  ["M9", 291.160, 180.535],
  ["M9", 291.160, 186.535],
  ["M9", 285.160, 174.535],
  ["M9", 285.160, 180.535],
  ["M9", 285.160, 186.535],
  ["M9", 291.160, 254.535],
  ["M9", 291.160, 260.535],
  ["M9", 291.160, 266.535],
  ["M9", 285.160, 254.535],
  ["M9", 285.160, 260.535],
  ["M9", 285.160, 266.535],
  ["M9", 333.160, 54.535],
  ["M9", 333.160, 60.535],
  ["M9", 333.160, 66.535],
  ["M9", 327.160, 54.535],
  ["M9", 327.160, 60.535],
  ["M9", 327.160, 66.535],
  ["M9", 321.160, 54.535],
  ["M9", 321.160, 60.535],
  ["M9", 321.160, 66.535],
  ["M9", 333.160, 134.535],
  ["M9", 333.160, 140.535],
  ["M9", 333.160, 146.535],
  ["M9", 327.160, 134.535],
  ["M9", 327.160, 140.535],
  ["M9", 327.160, 146.535],
  ["M9", 321.160, 134.535],
  ["M9", 321.160, 140.535],
  ["M9", 321.160, 146.535],
  ["M9", 333.160, 214.535],
  ["M9", 333.160, 220.535],
  ["M9", 333.160, 226.535],
  ["M9", 327.160, 214.535],
  ["M9", 327.160, 220.535],
  ["M9", 327.160, 226.535],
  ["M9", 321.160, 214.535],
  ["M9", 321.160, 220.535],
  ["M9", 321.160, 226.535],
  ["M9", 375.160, 14.535],
  ["M9", 375.160, 20.535],
  ["M9", 375.160, 26.535],
  ["M9", 369.160, 14.535],
  ["M9", 369.160, 20.535],
  ["M9", 369.160, 26.535],
  ["M9", 363.160, 14.535],
  ["M9", 363.160, 20.535],
  ["M9", 363.160, 26.535],
  ["M9", 375.160, 94.535],
  ["M9", 375.160, 100.535],
  ["M9", 375.160, 106.535],
  ["M9", 369.160, 94.535],
  ["M9", 369.160, 100.535],
  ["M9", 369.160, 106.535],
  ["M9", 363.160, 94.535],
  ["M9", 363.160, 100.535],
  ["M9", 363.160, 106.535],
  ["M9", 375.160, 174.535],
  ["M9", 375.160, 180.535],
  ["M9", 375.160, 186.535],
  ["M9", 369.160, 174.535],
  ["M9", 369.160, 180.535],
  ["M9", 369.160, 186.535],
  ["M9", 363.160, 174.535],
  ["M9", 363.160, 180.535],
  ["M9", 363.160, 186.535],
  ["M9", 375.160, 254.535],
  ["M9", 375.160, 260.535],
  ["M9", 375.160, 266.535],
  ["M9", 369.160, 254.535],
  ["M9", 369.160, 260.535],
  ["M9", 369.160, 266.535],
  ["M9", 363.160, 254.535],
  ["M9", 363.160, 260.535],
  ["M9", 363.160, 266.535],
  ["M9", 411.160, 54.535],
  ["M9", 411.160, 60.535],
  ["M9", 411.160, 66.535],
  ["M9", 405.160, 54.535],
  ["M9", 405.160, 60.535],
  ["M9", 405.160, 66.535],
  ["M9", 411.160, 134.535],
  ["M9", 411.160, 140.535],
  ["M9", 411.160, 146.535],
  ["M9", 405.160, 134.535],
  ["M9", 405.160, 140.535],
  ["M9", 405.160, 146.535],
  ["M9", 411.160, 214.535],
  ["M9", 411.160, 220.535],
  ["M9", 411.160, 226.535],
  ["M9", 405.160, 214.535],
  ["M9", 405.160, 220.535],
  ["M9", 405.160, 226.535],
  ["M9", 453.160, 14.535],
  ["M9", 453.160, 20.535],
  ["M9", 453.160, 26.535],
  ["M9", 447.160, 14.535],
  ["M9", 447.160, 20.535],
  ["M9", 447.160, 26.535],
  ["M9", 441.160, 14.535],
  ["M9", 441.160, 20.535],
  ["M9", 441.160, 26.535],
  ["M9", 453.160, 94.535],
  ["M9", 453.160, 100.535],
  ["M9", 453.160, 106.535],
  ["M9", 447.160, 94.535],
  ["M9", 447.160, 100.535],
  ["M9", 447.160, 106.535],
  ["M9", 441.160, 94.535],
  ["M9", 441.160, 100.535],
  ["M9", 441.160, 106.535],
  ["M9", 453.160, 174.535],
  ["M9", 453.160, 180.535],
  ["M9", 453.160, 186.535],
  ["M9", 447.160, 174.535],
  ["M9", 447.160, 180.535],
  ["M9", 447.160, 186.535],
  ["M9", 441.160, 174.535],
  ["M9", 441.160, 180.535],
  ["M9", 441.160, 186.535],
  ["M9", 453.160, 254.535],
  ["M9", 453.160, 260.535],
  ["M9", 453.160, 266.535],
  ["M9", 447.160, 254.535],
  ["M9", 447.160, 260.535],
  ["M9", 447.160, 266.535],
  ["M9", 441.160, 254.535],
  ["M9", 441.160, 260.535],
  ["M9", 441.160, 266.535],
  ["M9", 495.160, 54.535],
  ["M9", 495.160, 60.535],
  ["M9", 495.160, 66.535],
  ["M9", 489.160, 54.535],
  ["M9", 489.160, 60.535],
  ["M9", 489.160, 66.535],
  ["M9", 483.160, 54.535],
  ["M9", 483.160, 60.535],
  ["M9", 483.160, 66.535],
  ["M9", 495.160, 134.535],
  ["M9", 495.160, 140.535],
  ["M9", 495.160, 146.535],
  ["M9", 489.160, 134.535],
  ["M9", 489.160, 140.535],
  ["M9", 489.160, 146.535],
  ["M9", 483.160, 134.535],
  ["M9", 483.160, 140.535],
  ["M9", 483.160, 146.535],
  ["M9", 495.160, 214.535],
  ["M9", 495.160, 220.535],
  ["M9", 495.160, 226.535],
  ["M9", 489.160, 214.535],
  ["M9", 489.160, 220.535],
  ["M9", 489.160, 226.535],
  ["M9", 483.160, 214.535],
  ["M9", 483.160, 220.535],
  ["M9", 483.160, 226.535],
  ["M9", 531.160, 14.535],
  ["M9", 531.160, 20.535],
  ["M9", 531.160, 26.535],
  ["M9", 525.160, 14.535],
  ["M9", 525.160, 20.535],
  ["M9", 525.160, 26.535],
  ["M9", 531.160, 94.535],
  ["M9", 531.160, 100.535],
  ["M9", 531.160, 106.535],
  ["M9", 525.160, 94.535],
  ["M9", 525.160, 100.535],
  ["M9", 525.160, 106.535],
  ["M9", 531.160, 174.535],
  ["M9", 531.160, 180.535],
  ["M9", 531.160, 186.535],
  ["M9", 525.160, 174.535],
  ["M9", 525.160, 180.535],
  ["M9", 525.160, 186.535],
  ["M9", 531.160, 254.535],
  ["M9", 531.160, 260.535],
  ["M9", 531.160, 266.535],
  ["M9", 525.160, 254.535],
  ["M9", 525.160, 260.535],
  ["M9", 525.160, 266.535],
  ["M9", 573.160, 54.535],
  ["M9", 573.160, 60.535],
  ["M9", 573.160, 66.535],
  ["M9", 567.160, 54.535],
  ["M9", 567.160, 60.535],
  ["M9", 567.160, 66.535],
  ["M9", 561.160, 54.535],
  ["M9", 561.160, 60.535],
  ["M9", 561.160, 66.535],
  ["M9", 573.160, 134.535],
  ["M9", 573.160, 140.535],
  ["M9", 573.160, 146.535],
  ["M9", 567.160, 134.535],
  ["M9", 567.160, 140.535],
  ["M9", 567.160, 146.535],
  ["M9", 561.160, 134.535],
  ["M9", 561.160, 140.535],
  ["M9", 561.160, 146.535],
  ["M9", 573.160, 214.535],
  ["M9", 573.160, 220.535],
  ["M9", 573.160, 226.535],
  ["M9", 567.160, 214.535],
  ["M9", 567.160, 220.535],
  ["M9", 567.160, 226.535],
  ["M9", 561.160, 214.535],
  ["M9", 561.160, 220.535],
  ["M9", 561.160, 226.535]
]
