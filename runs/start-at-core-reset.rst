START against a short core reset
================================

A bench run that decided an RTL change. While planting the faults that undo
the review's fixes, a sweep moved a two-cycle core reset in 0.1 ns steps over
the first 12 ns of a START's wait state (``+test=start_sweep`` in the top
bench, commit 40e8700). At commit ccd8f2e, 29 of the 120 points ended the
START with ERROR and still started a frame, which the interface document's
reset table forbids::

  start_sweep: a START that ended with ERROR at a core reset 0.0 ns into its wait state started a frame
  BENCH FAIL

The fabric had raised its request just before it saw CORE_RESET. The core
left its reset while its synchronized copy of the request was still low, so
it armed itself, and then took the request as a new one, while the fabric,
now seeing CORE_RESET, ended the START with ERROR and dropped the request.
The margin between the core's 16-cycle reset status and the fabric's reaction
was about half a cycle.

The core now arms only once its reset status has run out, and holds that
status for 31 cycles, so that the fabric has ended its access and dropped the
request before the core looks for a new one (commit 31d7d60). The interface
document gives the longer CORE_RESET.

============================== ============ ============
start_sweep, 120 points        ccd8f2e      31d7d60
============================== ============ ============
ERROR with a frame started     29           0
run                            BENCH FAIL   BENCH PASS
============================== ============ ============

The sweep is now a bench run, and tests/faults/armed_before_reset_status.patch,
which arms the core early again, is one of the top's planted faults.
