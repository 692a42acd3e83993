=================
Mutant survivors
=================

1. Result
=========

The first mutant run of the sign-off tool caught enough mutants to pass its
bars but left four survivors:

.. code-block:: text

   survivor 1:  rtl/slice/splat_lead.sv:81   drain_buffer stuck at 0 in 'record_valid[~drain_buffer]'
   survivor 10: rtl/top/ilv_timing.sv:65     aaw[11] stuck at 1 in 'aaw - ahbp'
   survivor 19: rtl/common/sync_bit.sv:14    u_ilv.u_config.u_request_sync.first_stage stuck at 1
   survivor 25: rtl/slice/bank_multiply.sv:21 multiplicand[7] stuck at 1 in the foreground alpha product

2. Causes and fixes
===================

No case had a trailing hole run in an odd tile of global view 4 whose right
neighbour lay in the next tile, none had a panel line narrower than the FIFO
start level, and none had a visible foreground pixel of views 4 or 5 with a
partial alpha product. The output checker followed every plausible register
set, so a set that was never applied went unnoticed. The twelfth case,
`protocol`, adds these situations together with the counterexamples of the
protocol models, and the checker now requires an output-side set to be in use
by the end of the frame after the one in which it was accepted.

3. Outcome
==========

The following table gives the mutant result before and after.

=================== ====================== ==========================
Run                 Caught, all modules    Caught, control logic
=================== ====================== ==========================
First run           26 of 30               20 of 20
With protocol case  30 of 30               20 of 20
=================== ====================== ==========================

The twelve runs take 24 s of simulation together. The draw is the tool's
default; other seeds were not tried.
