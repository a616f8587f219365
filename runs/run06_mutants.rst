Run 06: mutants and their survivors
===================================

The first mutant run on the passing bench (``signoff --only mutants``, bench
of commit fa726c8) met both bars, 26 of 30 over all modules and 16 of 20 in
control logic, and left eight survivors. Each got a better test where the
pads can show it. With the bench of commit 6dbd5aa the result is::

    PASS  bench        17 of 17 items passed, 51 s
    PASS  mutants      2 of 2 items passed, 224 s

.. list-table::
   :header-rows: 1

   * - Survivor
     - Change
     - Outcome
   * - 17
     - table write enable stuck at 1 in ``sigma_table``
     - caught by ``resets``: a scene that reads only TABLE[0] must give the
       same events before and after a chip reset, which leaves the table
   * - 26
     - ``test_mode`` stuck at 0 at the pixel reset bypass
     - caught by the new ``test_mode`` run, which counts DROPPED from the
       first edge after ``rst_n`` rises in test mode
   * - 112
     - ``bist_done`` not cleared by the next ``bist_start``
     - caught by ``bist``, which starts a second BIST and reads STATUS during it
   * - 4
     - ``phase <= IDLE`` constant bit in ``event_output``
     - survives: it leaves the phase at the last byte after a pipeline clear,
       and the phase returns to idle within two ``evt_clk`` periods with the
       outputs unchanged, long before the next event can exist
   * - 7
     - order-0 row register clocked on extra cycles
     - survives: it reloads the value it already holds on every cycle that
       the difference register reads
   * - 92
     - BIST drain compare inverted
     - survives: the BIST enable drops five cycles early and the last reads of
       the march are lost, which no fault-free macro shows; a fault would need
       injection into the macro, which the bench cannot do
   * - 97
     - ``slot_update`` inverted for ``slot_written``
     - survives: the written flag always equals a nonzero stored length, so
       the early set has no effect
   * - 111
     - BIST memory enable of the table collar stuck at 1
     - survives: the pin is ignored while the BIST port is disabled, and the
       march sets it anyway

Survivors 92 and 111 break the datasheet rule that every memory enable stays
low on each side of a BIST enable change. Only the macro's pins show that,
and no committed check of this project reads them, so that rule is left
unchecked and rests on the sequencer's design.
