..
   ==========================================================================
   rimu_engine_fifo_capture.rst : FIFO latch array through scan capture
   ==========================================================================

========================================
FIFO Latch Array Through Scan Capture
========================================

1. Cause
========

The engine's message FIFO is a latch array of 9,180 latches, on no chain and
outside the memory BIST. The specification said only that its latches are
transparent in shift and written as in function in capture, and no check
showed that a fault in the array reaches a scan output.

2. Check
========

``make check-fifo-capture`` traces every FIFO latch of the engine netlist to
the flops that write, enable, select and observe it, and counts the pin
faults of the latches and their 20 clock gates that such flops can reach.
It then simulates one scan load, two capture pulses at 909 ps and the
unload on the netlist and on a copy in which ``u_fifo.storage[13][304]`` is
stuck at 1. The load leaves 1 in the whole array at that bit, the first
pulse writes 0 into slot 13, and the second reads it into
``stored_value_q[4]`` of lane 21. ``make check-fifo-capture-fault`` judges
the stuck unload as the fault-free one, traces the stuck netlist, whose
latch output is cut, and simulates the bit stuck at 0, the value that the
pattern writes.

Both targets ran at commit 74b0640 on the final netlist of engine run r16
(SHA-256 ``0e6375a7...``) with the kit's cell models and the project's
macro models.
Each simulation took about 7 minutes on one thread, with the two runs of
``check-fifo-capture`` side by side. The lines that the check printed are
the following::

    write flops            459: g_lane[].u_lane.check_message[] (192), g_lane[].u_lane.check_value[] (256), ...
    observing flops        491: g_lane[].u_lane.negative_q (32), g_lane[].u_lane.old_value_q[] (192), ...
    PASS  checks.fifo_capture.reach  9180 of 9180 latches and 20 of 20 clock gates written from scan flops
          and read into scan flops, 55240 of 55240 pin faults reachable
    fifo_capture_tb: 2414 load shifts, 2 capture pulses, 2414 unload rows, 0 unknown bits
    PASS  checks.fifo_capture.fault_free  slot 13 bit 304: 26 of 26 observers hold the word written in
          capture, 0 unknown bits in the unload
    difference: scan_out[1] step 2172 reads 1 fault-free and 0 stuck, so g_lane[21].u_lane.stored_value_q[4]
          held 0 and 1
    PASS  checks.fifo_capture.stuck_bit  u_fifo.storage[13][304] stuck at 1 is seen: 1 unload bits differ

3. Results
==========

The state of the array's test before and after this check is given in the
following table.

=========================  =============================  ========================================
Item                       Before                         After (engine r16)
=========================  =============================  ========================================
Test of the array          stated, not shown              scan capture, two pulses
Flops around the array     not listed                     459 write, 7 enable, 21 select, 491
                                                          observing
Reachable pin faults       not counted                    55,240 of 55,240 (structure), 45,980
                                                          by a single pattern
Fault-free capture         not simulated                  26 of 26 observers as written
Bit stuck at 1             not simulated                  seen at ``scan_out[1]``, 2,172 shifts
Planted faults             none                           3 of 3 fail as expected
=========================  =============================  ========================================

4. Not checked
==============

Only the one stuck bit was simulated. The clock and clock gate faults of the
fault table (Rimu-BPD Specification, section 10.3) rest on the traced structure, not
on a simulation. No production pattern set has been generated for the array,
so its coverage is not measured, and transition and bridging faults are not
counted. The check runs on the engine alone, not through the 24 chains of
the top. It is not yet in the list of ``make checks``, and the planted
faults' table does not yet list ``fifo_capture_fault``.
