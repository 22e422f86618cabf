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
     - setup -44.3 ps on 13 endpoints, hold -24.4 ps at SS, -32.5 ps at TT and -44.0 ps
       at FF on 17 endpoints, after one ECO round
     - T9, sign-off
   * - Flat setup and hold across both levels
     - as above
     - setup -44.3 ps at SS on 21 endpoints, hold -26.4 ps at SS and -44.0 ps at FF on 30
       endpoints; across a partition boundary setup -35.1 ps and hold -13.2 ps at FF
     - T9 and P6, flat timing script
   * - Partition utilization
     - 54%
     - 53.82% of the 12,717 um2 core
     - P6, utilization script
   * - Plain channels
     - at most 12 um
     - 4.97 to 10.15 um (18 gaps)
     - T9, channel script
   * - SLVT share
     - at most 25% of cells
     - partition 7.97%, top 18.34%, flat 9.07%
     - P6, T9, SLVT script
   * - Hold buffers
     - under 8% of cell area
     - partition 5.05%, top 5.56%, flat 5.11%
     - P6, T9, hold-buffer script
   * - Clock insertion
     - at most 595 ps
     - 869.3 ps flat at SS with OCV, latest at the counter macros
     - T9 and P6, clock script
   * - Clock skew
     - at most 100 ps
     - 280.7 ps flat at SS with OCV (top registers 640.7 to 826.3 ps, partition
       registers 588.5 to 655.7 ps); the partition's own registers 89.1 ps at SS with OCV
       in its slow view (run P5: 119.5 ps)
     - T9 and P6, clock script; P6, partition view
   * - Tap arrivals
     - within 20 ps
     - 4.9 ps at SS and 3.6 ps at FF in the routed top's table, mean 369.4 ps at SS;
       5.3 ps flat at SS with OCV
     - T9, final stage and clock script
   * - Idle standard-cell power
     - at most 15% of full load
     - 7.77% (7.850 mW idle, 101.080 mW full load, flat at SS, macros left out)
     - P6, T9, idle power script
   * - Static IR drop
     - 2.0% top, 0.5% partition
     - partition 0.370% (VDD) and 0.356% (VSS); top 1.56% (VDD) and 1.30% (VSS)
     - P6, sign-off; T9, sign-off
   * - Slew
     - 320 ps
     - partition met; top 332 pins over at SS, up to 523.2 ps, after one ECO round
     - P6, T9, sign-off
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
