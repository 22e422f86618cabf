The figures come from the runs named in the last column (see Runs). Timing after
routing is the sign-off command's or the flat timing script's, with extracted parasitics
at SS and FF. Every path through an SRAM uses its typical-only Liberty with a 10% derate,
so those paths are estimates.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Measured
     - Run
   * - Sustained throughput, random destinations
     - 4.0 records per cycle
     - 4.000
     - bench ``test=workload``
   * - Throughput, single and four fixed destinations
     - 4.0 records per cycle
     - 4.000 and 4.000
     - bench ``test=single_destination``, ``test=four_destinations``
   * - Partition setup and hold, both modes, SS and FF
     - 35 ps and 10 ps uncertainty
     - setup +24.7 ps, hold +7.1 ps at FF
     - P5, sign-off (SIGNOFF PASS)
   * - Top setup and hold, both modes, SS, TT and FF
     - 35 ps and 10 ps uncertainty
     - setup -88.6 ps on 36 endpoints, hold -31.3 ps at SS, -36.9 ps at FF on 421
       endpoints
     - T5, sign-off
   * - Flat setup and hold across both levels
     - as above
     - setup -88.6 ps at SS, hold -32.8 ps at SS and -35.6 ps at FF on 153 endpoints
     - T5 and P4, flat timing script
   * - Partition utilization
     - 54%
     - 53.82% of the 12,717 um2 core
     - P5, utilization script
   * - Plain channels
     - at most 12 um
     - 4.97 to 10.15 um (18 gaps)
     - T5, channel script
   * - SLVT share
     - at most 25% of cells
     - partition 8.00%, top 19.29%, flat 9.15%
     - P4, T5, SLVT script
   * - Hold buffers
     - under 8% of cell area
     - partition 4.86%, top 3.99%, flat 4.76%
     - P4, T5, hold-buffer script
   * - Clock insertion
     - at most 595 ps
     - 752.2 ps flat at SS with OCV, latest at the counter macros
     - T5 and P4, clock script
   * - Clock skew
     - at most 100 ps
     - 228.0 ps flat at SS with OCV
     - T5 and P4, clock script
   * - Tap arrivals
     - within 20 ps
     - 36.2 ps flat at SS with OCV (34.2 ps in the final stage's table); 4.2 ps on the
       tree's own extracted wires in run T6
     - T5, clock script; T6, clock routing stage
   * - Idle standard-cell power
     - at most 15% of full load
     - 7.82% (7.913 mW idle, 101.140 mW full load, flat at SS, macros left out)
     - P4, T5, idle power script
   * - Static IR drop
     - 2.0% top, 0.5% partition
     - partition 0.370% (VDD) and 0.356% (VSS); top 6.28% (VDD) and 5.18% (VSS), and
       1.42% (VDD) estimated for the grid of run T6
     - P5, T5, sign-off; T6 grid estimate
   * - Slew
     - 320 ps
     - partition met (worst 281.1 ps at SS); top 1,139 pins over at SS, up to 480 ps
     - P5, T5, sign-off
   * - Partition clock-pin slew at TT
     - at most 60 ps
     - 48.5 ps
     - P5, sign-off
   * - Partition power on the workload
     - none
     - 31.09 mW (SS, macros by Liberty only)
     - P5, sign-off
   * - Partition cells at synthesis
     - 66,000 (1.5 x 44,000)
     - 36,133
     - P4
   * - Top cells at synthesis
     - 48,000 (1.5 x 32,000)
     - 15,924 without the partitions
     - T1
