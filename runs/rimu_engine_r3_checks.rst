..
   ==========================================================================
   rimu_engine_r3_checks.rst : placement checks on planted faults
   ==========================================================================

==========================================
Run r3: Placement Checks on Planted Faults
==========================================

1. Run
======

The flow through global placement (``make ci-engine``) must stop on an
unconstrained endpoint, a constraint that matches nothing, an illegal macro
and an unconnected supply. Each fault was planted once in a copy of run r2's
inputs, in a scratch folder, and the stage that should catch it was run.
The constraints were edited copies of the engine SDC; the macro and supply
faults were written into a copy of r2's power-grid database by a short
script. None of these copies is kept.

2. Result
=========

Every planted fault stopped the flow with a non-zero status, as the
following table shows. The unchanged inputs of run r2 pass the same checks.

==================================  ==================  ======================================================
Fault                               Stage that stopped  Message
==================================  ==================  ======================================================
input delay on ``no_such_port``     synthesis           the constraints did not apply cleanly
input delay on ``no_such_port``     floorplan           ``[WARNING STA-0366] port 'no_such_port' not found``
no output delay on ``cand_data``    global placement    ``There are 32 output ports missing set_output_delay``
message macro moved onto the next   global placement    ``u_msg_1.g_macro.u_macro overlaps u_msg_0...``
one up
VDD pin of a posterior macro taken  global placement    ``u_post_0.g_macro.u_macro/VDD is not on a supply net``
off its net
==================================  ==================  ======================================================

3. Not checked
==============

A macro off the manufacturing grid, outside the core or in the wrong
orientation is caught by the same procedure, but was not planted. Supply
connectivity through the cells' rails is only checked after detailed
placement, since the cells are not in their rows before it.
