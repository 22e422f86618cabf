The figures come from the runs named in the last column (see Runs). Rows that name run
P10 give the partition of the current RTL. Rows that name run T14 give the top and the
flat design of commit 33f65de, before the table-access and split-token mends
(Chimbote-A2A design review, R3-1 to R3-3), whose partition is run P6. Timing after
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
     - setup +20.1 ps, hold +3.4 ps at FF
     - P10, sign-off (SIGNOFF PASS)
   * - Top setup and hold, both modes, SS, TT and FF
     - 35 ps and 10 ps uncertainty
     - setup +6.9 ps at SS, hold +5.5 ps at FF, met at every corner in both modes
     - T14, sign-off (SIGNOFF PASS)
   * - Flat setup and hold across both levels
     - as above
     - setup +9.4 ps at SS, hold +8.9 ps at SS and +2.4 ps at FF in both modes
     - T14, flat timing script
   * - Partition utilization
     - 54%
     - 54.62% of the 12,717 um2 core, over the limit (run P6 53.82%)
     - P10, utilization script
   * - Plain channels
     - at most 12 um
     - 4.97 to 10.15 um (18 gaps)
     - T14, channel script
   * - SLVT share
     - at most 25% of cells
     - partition 7.97%, top 18.09%, flat 9.05%
     - T14, SLVT script
   * - Hold buffers
     - under 8% of cell area
     - partition 5.05%, top 6.09%, flat 5.17%
     - T14, hold-buffer script
   * - Clock insertion
     - at most 595 ps
     - 675.6 ps flat at SS with OCV, latest at ``u_offset_allocator.row[427]``
     - T14, clock script
   * - Clock skew
     - at most 100 ps
     - 122.0 ps flat at SS with OCV; the partition's own registers 71.8 ps at SS with
       OCV in its slow view
     - T14, clock script; P10, partition view
   * - Tap arrivals
     - within 20 ps
     - 14.2 ps at SS, 13.3 ps at TT and 12.8 ps at FF in the routed top's table, mean
       343.4 ps at SS; 14.9 ps flat at SS with OCV
     - T14, tap table and clock script
   * - Port registers' clock skew
     - at most 58.8 ps
     - partition 25.1 ps; top 32.6 ps
     - P10 and T14, sign-off
   * - Idle standard-cell power
     - at most 15% of full load
     - 7.77% (7.857 mW idle, 101.140 mW full load, flat at SS, macros left out)
     - T14, idle power script
   * - Static IR drop
     - 2.0% top, 0.5% partition
     - partition 0.370%; top 1.56% (VDD) and 1.30% (VSS)
     - P10 and T14, sign-off
   * - Slew
     - 320 ps
     - met at both levels; the top's worst pin 318.9 ps at FF
     - P10 and T14, sign-off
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
