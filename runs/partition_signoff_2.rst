================================
Partition: SIGNOFF PASS
================================

After the testbench gained the tests for the surviving mutants, the sign-off ran whole again on
the same partition build (RTL of commit c9c81fa, stages of commit daf61d7, ``make corr_channel``
at four threads), with ``--record`` so that ``runs/signoff.csv`` holds its figures. It took 24
minutes at four cores and ended::

    PASS  mutants      3 of 3 items passed
    PASS  lvs          10 of 10 items passed
    PASS  drc          3 of 3 items passed
    PASS  slack        42 of 42 items passed
    SIGNOFF PASS corr_channel: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

The figures are those of the first run (setup +1.077 ns, hold +0.047 ns, 28.1 mW, no router or
DRC marker), since the layout did not change. The testbench caught 29 of the 30 drawn mutants and
17 of the 20 in control logic. The survivors are two doorway flip-flops without reset whose inputs
are 0 during reset, the sampling point of the lag floor (which a running sweep always reloads
before a last sweep), and a bit of the left value of a saturated record, which refinement never
uses. None of them was proved equivalent.

Not checked by this run: the density rules (``[decks] density`` is off) and the stricter antenna
deck of the closing notes.
