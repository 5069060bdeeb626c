release-1.1: the release bars beside run signoff-7
==================================================

Release 1.1 is commit a2caea2, signed off with the sign-off configuration of commit f3f4342 (between the two only
the configuration's crossing entry for the busy flag and documents changed). Beside ``make signoff`` of run
signoff-7, in the same clone at f3f4342, once its recorded sign-off run had ended, ran:

.. code-block:: text

   signoff run signoff/rosario_ami.toml --release -j 6 --out build/signoff/release

It read the same final database, views and runs/signoff.csv that the sign-off run of signoff-7 had just recorded,
and ended:

.. code-block:: text

   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS rosario_ami: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its 29 checks are the 28 of the recorded run and the record check, which compared the recorded figures with the
measured ones (21 items, all within 2%). No check was left out (it ran from 00:58 to 01:46 UTC at 6 threads, beside
the read-back of the views and ``make formal``), and nothing under the sign-off's keys stood open.

One of the project's own checks fails at release 1.1: utilization, 50.62% of the core against 52 +- 1%. It stands in
signoff/pending as the project's own row, and the integration notes list it under Known limits. The clock tree
report, which failed at release 1.0, passes on the final database of release 1.1.
