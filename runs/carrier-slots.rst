=============
Carrier slots
=============

This record holds the test runs for the slot rule of ``carrier_tready``
(*Melitaea-ICS specification*, section Carrier processor). The RTL, the
layout and the views are release 1.6.2's and are not changed, so no flow run
was made. Every run below is at f4da3a8, in this machine's build folder.

Fault
=====

The carrier processor holds a slot in ``reserved`` for each carrier that it
may take, and frees it when the carrier is dropped, streams nothing, or has its
correction taken. A copy of the RTL with ``reserved`` reset to 1 instead of 0
(``rtl/carrier_processor.sv``, the reset branch of the slot counter) keeps one
of the 10 slots held for good. ``carrier_tready`` then stalls with 9 carriers
in flight. In a group of carriers offered in every cycle with
``estimate_tready`` high this costs 170 edges, and with ``estimate_tready`` low
only 9 carriers are taken. No test that CI ran at 59c89da timed ``carrier_tready`` this closely: the
locked testbench fails a carrier only after 32 cycles without a transfer, and
no unit bench drove the slots. The RTL is not changed for it.

Tests
=====

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Test
     - RTL
     - Copy with ``reserved`` reset to 1
   * - ``make carrier-slots``, phase reference group and a group with no tag
       waiting, every bin in every cycle, ``estimate_tready`` low
     - PASS, 0 edges without a transfer
     - PASS, 0 edges without a transfer
   * - ``make carrier-slots``, case 1: a streaming group in every cycle with
       ``estimate_tready`` high
     - PASS, 0 edges without a transfer
     - FAIL, 170 edges without a transfer
   * - ``make carrier-slots``, case 2: ``estimate_tready`` low from the first
       carrier, then one correction taken
     - PASS, 10 carriers taken, the next one at the second edge after the
       correction
     - FAIL, 9 carriers taken
   * - ``make carrier-slots``, case 3: ``estimate_tready`` low from bin 764
     - PASS, bins 764 to 1,284 taken, bin 1,285 held
     - FAIL, bin 1,284 held, 9 active carriers taken
   * - ``make mutant-checks``, check ``slots`` at the ports of ``melitaea``
     - 12 of 12 runs passed, 8,983,224 edges checked, 56,964 of them with 9
       slots held
     - 11 of 12 runs failed ("carrier_tready low with 9 of 10 slots held at
       most"); ``throughput`` streams no corrections and passed
   * - ``make due-mark`` through ``tests/carrier_bench.sh``
     - PASS
     - not run

The mutant-checks run took 3 minutes at ``NUM_CORES`` of 6. The other
checks of ``make mutant-checks`` gave the counts of run r34's ``make
signoff``. The ``slots`` check holds its reset while ``test_mode`` is high:
in the ``registers`` run's test-mode section every clock gate is open and the
estimate queue's count steps in every cycle, which is not a functional mode.

CI
==

``make ci`` now runs ``make carrier-slots`` and ``make mutant-checks`` beside
the earlier targets.
A local trial of f4da3a8 ran ``.ci/run`` in a clean clone with an empty home
folder under ``env -i``, at the default ``NUM_CORES`` of 7 with the machine
otherwise idle, and passed in 977 s (16 min 17 s). ``make carrier-slots``
passed, and ``make mutant-checks`` passed 12 of 12 runs with the counts above.
Sign-off's function subset read the mutant bar open through its pending row,
as before. The lock check is not applicable in a clone without the locked copy
beside it.

The slot bench was run again at d1b5b14 on the RTL (PASS) and on the copy
(FAIL, 5 errors in the three cases above).
