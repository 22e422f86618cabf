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
     - setup +24.8 ps, hold +0.6 ps at FF
     - P6, sign-off (SIGNOFF PASS)
   * - Top setup and hold, both modes, SS, TT and FF
     - 35 ps and 10 ps uncertainty
     - setup -115.2 ps on 159 endpoints, hold -100.2 ps at SS, -47.3 ps at FF on 41
       endpoints, without the ECO
     - T8, sign-off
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
     - 752.2 ps flat at SS with OCV, latest at the counter macros; not measured on run
       T8
     - T5 and P4, clock script
   * - Clock skew
     - at most 100 ps
     - 228.0 ps flat at SS with OCV; the partition's own registers 89.1 ps at SS with OCV
       in its slow view (run P5: 119.5 ps)
     - T5 and P4, clock script; P6, partition view
   * - Tap arrivals
     - within 20 ps
     - 18.9 ps at SS in the routed top's table, with 11 tree nets open; 3.9 ps on the
       tree's own extracted wires; 36.2 ps flat at SS with OCV in run T5
     - T8, final stage and clock routing stage; T5, clock script
   * - Idle standard-cell power
     - at most 15% of full load
     - 7.82% (7.913 mW idle, 101.140 mW full load, flat at SS, macros left out)
     - P4, T5, idle power script
   * - Static IR drop
     - 2.0% top, 0.5% partition
     - partition 0.370% (VDD) and 0.356% (VSS); top 1.48% (VDD) and 1.23% (VSS)
     - P6, sign-off; T8, sign-off's grid and drop checks alone on the final stage with
       its supply fix
   * - Slew
     - 320 ps
     - partition met; top 1,114 pins over at SS without the ECO, up to 1.036 ns
     - P6, T8, sign-off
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
