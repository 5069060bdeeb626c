release-1.0: the release bars beside run signoff-4
==================================================

Release 1.0 is commit 23e49be. Beside ``make signoff`` of run signoff-4, in the same clone at that commit, ran:

.. code-block:: text

   signoff run signoff/rosario_ami.toml --release -j 6 --out build/signoff/release

It read the same final database, views and runs/signoff.csv that the sign-off run of signoff-4 had just recorded,
and ended:

.. code-block:: text

   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS rosario_ami: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its 29 checks are the 28 of the full run and the record check, which compared the 19 recorded figures with the
measured ones (every one equal). No check was left out, and nothing under the sign-off's keys stood open.

One of the project's own checks fails at release 1.0: the clock tree report (CLK_CORE register skew 120.7, 104.1 and
96.1 ps at SS, TT and FF against 80 ps, insertion delay 408.6 ps at SS against 350 ps, and SRAM clock offsets at SS
outside their windows for the four credit banks and slot word 4). It stands in signoff/pending as the project's own
row, with the three attempts of run signoff-4's record. The integration notes list it under Known limits.
