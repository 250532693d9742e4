..  ==========================================================================
..  signoff_full017.rst : whole sign-off run of commit 3f86b30's layout
..  ==========================================================================

full017: whole sign-off of commit 3f86b30's layout
==================================================

The sign-off command was run on every check, in both modes and at every
corner, on the layout of commit 3f86b30 from a clean checkout, with ``-j 4
--record``. It was stopped after 67 minutes, once every check but the
record had ended, because one electrical item had failed::

    FAIL  electrical   12 of 13 items passed, 936 s
            fail port_buffers: 2 ports meet logic with no buffer or pad between: pt_in_control[0], sb_irq_ready

The other 27 checks passed, among them slack (36 of 36), clocks, ir, drc,
lvs, equiv, rtl, gatesim, mutants and coverage. Its figures were not kept in
``runs/signoff.csv``.

1 Cause
-------

The ports' buffers were there after placement and were gone after the
clock tree stage: its timing repair removed them, since both ports lie on
late paths (``pt_in_control[0]`` feeds the pass-through's first clock gate).
At the same stage layout_014 kept every port buffer.

2 Fix
-----

Commit 4b96b6a gives every input port of the interfaces whose net reaches
a cell other than a buffer or inverter a BUFx4 again after that repair,
held dont_touch against the later repairs. layout_015 is built with it,
and its whole sign-off is ``full018`` (``signoff_full018.rst``).
