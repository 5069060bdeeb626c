release-1.2: the release bars beside run signoff-9
==================================================

Release 1.2 is commit ce18f40, the RTL with the eighth change after freeze and the flow with its fix stage. In the
clone of run signoff-9, once its recorded sign-off run had passed its timing checks (08:35 UTC), ran:

.. code-block:: text

   signoff run signoff/rosario_ami.toml --release -j 5 --out build/signoff/release

It read the same final database and views as the recorded run, and its record check, which comes last, read the
runs/signoff.csv that the recorded run had written at 09:14. It ended at 09:30:

.. code-block:: text

   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS rosario_ami: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

No check was left out, and nothing under the sign-off's keys stood open. Two of the project's own checks fail at
release 1.2 and stand in signoff/pending: utilization, 50.07% of the core against 52 +- 1%, and the clock tree
report, on one slot macro 0.2 ps below its offset window at FF.
