r28: the sweep_choice case
==========================

Release 2.0's bench left one mutant alive in the control logic's draw of
all modules::

    note: survivor 25 (all): rtl/bmt_sched.sv:158: u_update.u_sched.countdown_n[241] stuck at 0

That bit belongs to user 60's sweep countdown. No case ran user 60 long
enough, at a non-zero ``SWEEP_PERIOD``, for the bit to be 1 at a job and
then clear at the reload, so a stuck bit never changed a beam record.

The new case ``sweep_choice`` (``tests/cases/gen_cases.py``) configures all
64 users, then runs every user five times in a random order at
``SWEEP_PERIOD`` 5 and twice at 9, which takes each countdown through every
value it can hold and through the reload. It then resets the core, with
every countdown left at 7, and runs every user twice at period 0, where
every job must sweep. The choice of sweep or bisection shows in each beam
record, which the bench compares with the model. The run takes about a
second in the simulator. The locked bench and the vectors of the other
cases are unchanged, and the generator rewrites them bit for bit.

``signoff run signoff/garwolin_bmt.toml --only mutants,coverage`` on the
main configuration, and the same with ``--only
lock,design,bench,mutants,coverage`` on the ECO configuration
(``signoff/garwolin_bmt_full.toml``), whose patched copy carries the case
unchanged:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0 (r26)
     - Main, with the case
     - ECO copy, with the case
   * - Mutants, all modules
     - 29 of 30
     - 30 of 30
     - 30 of 30
   * - Mutants, control logic
     - 20 of 20
     - 20 of 20
     - 20 of 20
   * - Coverage, lines and branches
     - 97.8%, 95.7%
     - 97.8%, 95.7%
     - 97.8%, 95.7%

The mutant run names the case that fails on the mutant::

    25,all,caught,test=sweep_choice,"rtl/bmt_sched.sv:158: u_update.u_sched.countdown_n[241] stuck at 0 ..."

``gatesim`` of the case on the synthesized and routed netlists runs in the
main configuration's function run of r29.
