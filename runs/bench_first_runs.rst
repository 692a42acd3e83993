======================================
First bench runs against the full RTL
======================================

1. Result
=========

The first sign-off bench run of the integrated design failed all eleven
cases. Ten stopped on the panel timing and one on the watchdog:

.. code-block:: text

   fail run/test=formats: BENCH FAIL expected frame 0 is 512 x 4 but the timing gives 3840 x 2160 (register set 1)
   fail run/test=workload: BENCH FAIL no progress for 712365 core cycles (0 frames checked, 4361 words accepted)

2. Cause
========

Every case programs its registers, sends an immediate reload and then resets
the output link, so that `cfg_dec` resends the set and the output side applies
it at once. A trace showed the reload marker reaching `cfg_dec` about 100
core cycles after the output-link reset had ended. The slices clear their tile
buffers for 128 cycles after the core reset and pop no broadcast item
meanwhile, so the fifteen configuration items of the preamble backed up to
the input link. The set then arrived as an ordinary one and waited for the
end of a 3840 x 2160 frame at the reset timing. In the workload the output
side therefore never started, the FIFO filled and the input stopped.

3. Fix and outcome
==================

The preamble of every case waits 600 core cycles after the reload before the
output-link reset. The design was not changed. After regeneration ten of the
eleven cases passed, and `core_reset` stopped on an assertion in `bank_pipe`
whose five-cycle history spanned the reset. The assertion now skips the five
cycles after a reset, and all eleven cases pass.
