The figures come from the runs named in the last column (see Runs). Run P10 is the
partition and run T18 the top of the current RTL, with the table-access and split-token
mends (Chimbote-A2A design review, R3-1 to R3-3). Run T18's top misses its port budgets on
the ``txP_ready`` paths, so it is not signed off. Timing after routing is the sign-off
command's or the flat timing script's, with extracted parasitics at SS and FF. Every path
through an SRAM uses its typical-only Liberty with a 10% derate, so those paths are
estimates.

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
     - setup +20.1 ps, hold +3.4 ps at FF
     - P10, sign-off (SIGNOFF PASS)
   * - Top setup and hold, both modes, SS, TT and FF
     - 35 ps and 10 ps uncertainty
     - setup -7.4 ps at SS and hold -16.7 ps at FF in both modes, both on ``txP_ready``
       paths (9 endpoints); every other path met at every corner
     - T18, sign-off (SIGNOFF FAIL on slack)
   * - Flat setup and hold across both levels
     - as above
     - setup -160.3 ps at SS on ``cfg_wdata[24]`` into partitions 7, 3 and 2, whose top net
       runs 240 um on M2; hold +18.0 ps at SS and +2.7 ps at FF in both modes
     - P10 and T18, flat timing script
   * - Partition utilization
     - 54%
     - 54.62% of the 12,717 um2 core, over the limit (run P6 53.82%)
     - P10, utilization script
   * - Plain channels
     - at most 12 um
     - 4.97 to 10.15 um (18 gaps)
     - T18, channel script
   * - SLVT share
     - at most 25% of cells
     - partition 7.83%, top 18.30%, flat 8.93%
     - P10 and T18, SLVT script
   * - Hold buffers
     - under 8% of cell area
     - partition 5.10%, top 5.73%, flat 5.17%
     - P10 and T18, hold-buffer script
   * - Clock insertion
     - at most 595 ps
     - 702.8 ps flat at SS with OCV, latest at ``u_offset_allocator.row[391]``
     - P10 and T18, clock script
   * - Clock skew
     - at most 100 ps
     - 142.3 ps flat at SS with OCV; the partition's own registers 71.8 ps at SS with
       OCV in its slow view
     - P10 and T18, clock script; P10, partition view
   * - Tap arrivals
     - within 20 ps
     - 20.0 ps at SS, 18.7 ps at TT and 18.2 ps at FF in the routed top's table, mean
       334.0 ps at SS; 21.1 ps flat at SS with OCV
     - T18, tap table and clock script
   * - Port registers' clock skew
     - at most 58.8 ps
     - partition 25.1 ps; top 37.5 ps
     - P10 and T18, sign-off
   * - Idle standard-cell power
     - at most 15% of full load
     - 7.94% (8.126 mW idle, 102.340 mW full load, flat at SS, macros left out)
     - P10 and T18, idle power script
   * - Static IR drop
     - 2.0% top, 0.5% partition
     - partition 0.370%; top 1.56% (VDD) and 1.30% (VSS)
     - P10 and T18, sign-off
   * - Slew
     - 320 ps
     - met at both levels; the top's worst pin 317.3 ps at SS
     - P10 and T18, sign-off
   * - Partition clock-pin slew at TT
     - at most 60 ps
     - 40.1 ps
     - P10, sign-off
   * - Partition power on the workload
     - none
     - 31.16 mW (SS, macros by Liberty only)
     - P10, sign-off
   * - Partition cells at synthesis
     - 66,000 (1.5 x 44,000)
     - 36,797
     - P7, whose synthesis run P10 uses
   * - Top cells at synthesis
     - 48,000 (1.5 x 32,000)
     - 15,924 without the partitions
     - T1
