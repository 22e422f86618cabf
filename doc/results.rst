The figures come from the runs named in the last column (see Runs). Run P11 is the
partition and run T21 the top of the current RTL, with the table-access and two-edge split
mends (Chimbote-A2A design review, R3-1 to R3-6). Timing after routing is the sign-off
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
     - setup +15.7 ps, hold +2.2 ps at FF
     - P11, sign-off (SIGNOFF PASS)
   * - Top setup and hold, both modes, SS, TT and FF
     - 35 ps and 10 ps uncertainty
     - setup +2.1 ps at SS, hold +6.7 ps at FF; the ``txP_ready`` port paths +13.3 ps at SS
       and +16.5 ps at FF
     - T21, sign-off (SIGNOFF PASS)
   * - Flat setup and hold across both levels
     - as above
     - setup +2.1 ps at SS, the ``txP_ready`` paths into the partitions' clock gate
       enables +10.3 ps and more; hold +13.6 ps at SS and +6.1 ps at FF in both modes
     - P11 and T21, flat timing script (PASS)
   * - Partition utilization
     - 54%
     - 53.49% of the 12,717 um2 core
     - P11, utilization script
   * - Plain channels
     - at most 12 um
     - 4.97 to 10.15 um (18 gaps)
     - T21, channel script
   * - SLVT share
     - at most 25% of cells
     - partition 7.51%, top 20.68%, flat 8.96%
     - P11 and T21, SLVT script
   * - Hold buffers
     - under 8% of cell area
     - partition 2.25%, top 3.92%, flat 2.44%
     - P11 and T21, hold-buffer script
   * - Clock insertion
     - at most 595 ps
     - 618.0 ps flat at SS with OCV, latest at the read clock of counter macro 6
     - P11 and T21, clock script
   * - Clock skew
     - at most 100 ps
     - 67.4 ps flat at SS with OCV; the partition's own registers 66.4 ps at SS with
       OCV in its slow view
     - P11 and T21, clock script; P11, partition view
   * - Tap arrivals
     - within 20 ps
     - 7.3 ps at SS, 7.2 ps at TT and 7.5 ps at FF in the routed top's table, mean
       326.7 ps at SS; 7.9 ps flat at SS with OCV
     - T21, tap table and clock script
   * - Port registers' clock skew
     - at most 58.8 ps
     - partition 28.7 ps; top 14.6 ps
     - P11 and T21, sign-off
   * - Idle standard-cell power
     - at most 15% of full load
     - 7.77% (8.018 mW idle, 103.140 mW full load, flat at SS, macros left out)
     - P11 and T21, idle power script
   * - Static IR drop
     - 2.0% top, 0.5% partition
     - partition 0.37%; top 1.57% (VDD) and 1.30% (VSS)
     - P11 and T21, sign-off
   * - Slew
     - 320 ps
     - met at both levels, the partitions' input pins included
     - P11 and T21, sign-off
   * - Partition clock-pin slew at TT
     - at most 60 ps
     - 42.0 ps
     - P11, sign-off
   * - Partition power on the workload
     - none
     - 31.14 mW (SS, macros by Liberty only)
     - P11, sign-off
   * - Partition cells at synthesis
     - 66,000 (1.5 x 44,000)
     - 36,927
     - P11
   * - Top cells at synthesis
     - 48,000 (1.5 x 32,000)
     - 15,924 without the partitions
     - T1
