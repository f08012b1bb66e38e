C stepping bench
================

The C stepping's RTL is the base RTL with the B stepping's patch and then eco/hold-remaining.patch applied, which ``make c-rtl`` writes to build/c/rtl. It runs on the locked bench, tb/jalousie_tb.sv, with case files that the model writes as the C stepping, whose only change is ``hold_remaining`` in ``m_axis_tuser[6:4]`` (doc/interface.rst, Hold report).

Project root
------------

The bench reads ``tests/cases/NAME`` in the folder it runs from, and takes each run's traffic from the case's name. The C stepping's runs keep the B stepping's twelve names (eco/c-design.json), and tests/cases holds the base's and the B stepping's files under those names, so the C stepping's cases need a project root of their own. ``make c-cases`` builds it in build/c/project. Every top-level entry of the repository but .git is a relative link there, ``build`` links back to the repository's build folder, so that paths such as build/c/rtl read the same from both roots, and tests/ holds a real cases folder beside links to the other entries of the repository's tests/. The cases are written with

    python3 model/generate_cases.py --revision c --out build/c/project/tests/cases

The target does its work again only when the model, the generator, eco/c-design.json or the list of top-level entries changes. ``make c-bench`` then runs the function checks from that root:

    cd build/c/project && signoff run signoff/jalousie-c.toml -j 4 --only design,bench,coverage,mutants --out build/c/signoff

Sign-off's lock check has nothing to compare from that root and says N/A. The locked bench and case files are checked from the repository's root, and the C stepping changes none of them.

Cases
-----

Each C case starts with the stimulus of the committed case of its name. Five runs, those with input gaps or output stalls, have 16 more ramps appended. The expected files are the C model's. The generator checks that every output differs from the B stepping's only in bits 6:4 of the status, that the outputs of the committed stimulus are those of the committed expected file apart from these bits, and that every bit of ``hold_remaining`` is both 0 and 1 in ramps of each of the three record slots, which ramps take in turn from each reset on.

The appended ramps use ``hold_ramps`` h and ``reacquire_count`` 2. Ramps are counted from the first one appended, and a configuration beat with ``relearn`` comes before ramps 0, 6 and 10.

.. list-table::
   :header-rows: 1

   * - Ramp
     - Beats
     - Kind
     - H after
     - ``hold_remaining``
   * - 0
     - 256
     - acquiring
     - 0
     - 0
   * - 1
     - 256, interfered
     - interfered
     - h
     - h
   * - 2
     - 256
     - clean, held
     - h - 1
     - h - 1
   * - 3
     - 100
     - length error
     - h - 1
     - h - 1
   * - 4
     - 300
     - length error
     - h - 1
     - h - 1
   * - 5
     - 256
     - clean, held
     - h - 2
     - h - 2
   * - 6
     - 60
     - length error that carries ``relearn``
     - h - 2
     - 0
   * - 7
     - 256
     - acquiring
     - 0
     - 0
   * - 8
     - 256, interfered
     - interfered
     - h
     - h
   * - 9
     - 256
     - clean, held
     - h - 1
     - h - 1
   * - 10
     - 256
     - acquiring, with H at h - 1 before it
     - 0
     - 0
   * - 11
     - 256, interfered
     - interfered
     - h
     - h
   * - 12
     - 256, interfered
     - interfered, reaches ``reacquire_count``
     - h
     - 0
   * - 13
     - 30
     - length error
     - h
     - 0
   * - 14
     - 256
     - acquiring
     - 0
     - 0
   * - 15
     - 256
     - clean
     - 0
     - 0

.. list-table::
   :header-rows: 1

   * - Run
     - h
     - Appended ramps
     - Traffic
   * - ``+test=stalls``
     - 7
     - 10 to 25
     - full input, random output stalls of up to 12 cycles
   * - ``+test=lengths``
     - 3
     - 10 to 25
     - short random gaps and stalls on both streams
   * - ``+test=relearn``
     - 5
     - 22 to 37
     - random input gaps of up to 6 cycles
   * - ``+test=startup``
     - 6
     - 86 to 101
     - random input gaps of up to 6 cycles
   * - ``+test=hold_relearn``
     - 4
     - 38 to 53
     - short random gaps and stalls on both streams

Between them the five runs report every value from 1 to 7. In the other seven runs the C case has the committed stimulus alone. The hold runs report H wherever the B stepping holds, and ``config``, ``quadrants`` and ``edges`` keep ``hold_ramps`` at 0, so their expected files equal the committed ones.

The runs cover the rules of Hold report as follows (ramps counted from 0 in each case):

.. list-table::
   :header-rows: 1

   * - Rule
     - Runs
   * - An interfered ramp reports H after its decision, the longer of H - 1 and its own ``hold_ramps``
     - appended ramps 1, 8 and 11 of all five, ``hold_relearn`` ramps 18 (4, from H 5) and 26 (6), ``hold_workload``, ``hold_config``, ``hold_random``
   * - A held ramp reports H - 1
     - appended ramps 2, 5 and 9, and every hold run
   * - A length error reports H unchanged
     - appended ramps 3 and 4, ``hold_relearn`` ramps 4 to 7 (3)
   * - A length error with ``relearn`` in its record reports 0
     - appended ramp 6, ``hold_relearn`` ramp 35 (H 5)
   * - ``relearn`` while H is above 0: the ramp before reports H, the acquiring ramp 0
     - appended ramps 9 and 10, ``hold_relearn`` ramp 28
   * - ``reacquire_count`` reached while H is above 0 reports 0, and so do the ramps up to the next acquiring one
     - appended ramps 12 to 14, ``hold_relearn`` ramp 31
   * - Reset hides H
     - ``hold_reset``: the 40-beat ramp right after the first reset, with H at 5, reports 0

Results
-------

From ``make c-bench`` on eco/hold-remaining.patch as first committed:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - design
     - 14 of 14 items, 12 runs (at most 12)
   * - bench
     - 12 of 12 runs pass, ``FIGURE cycles_per_ramp 256.00`` and ``FIGURE ramp_latency_cycles 31`` from ``hold_workload``, 32 cycles at worst where the latency limit applies (``hold_config``), 2.0 s of simulation in all
   * - coverage
     - lines 100% (470 of 470), branches 100% (161 of 161)
   * - mutants
     - 30 of 30 over all modules (2 more proved equivalent), 19 of 20 in control logic (1 more set aside)

The one survivor is the ramp buffer's odd pairing enable, which no input reaches (tb/README.rst, Mutants). The draws of ``--seed 1`` to ``--seed 5`` pass both bars too, with 29, 30, 29, 30 and 29 of 30 caught over all modules and 19, 20, 20, 20 and 19 of 20 in control logic. Their survivors are the ones that tb/README.rst argues for the B stepping: the reference read enable and the reference pipeline clock in reset (seed 1), the last flag of the output stage (seed 3), and the slot 2 copy of ``reacquire_count`` bit 2 and the ramp buffer write pipeline in reset (seed 5). Two mutants of the draw of ``--seed 2`` lie in the new logic, ``acquired_next`` stuck at 1 and ``!reacquire`` inverted in it, and are caught by ``lengths`` and ``hold_workload``.

Each broken rule below was also seen to fail. We built the bench outside sign-off on copies of the C RTL with one rule broken at a time and ran the twelve runs from the C project root. The unchanged copy passes all twelve.

.. list-table::
   :header-rows: 1

   * - Broken rule
     - Runs that fail
   * - Report taken from H - 1 (``hold_left``) instead of H after the decision
     - the five hold runs, ``stalls``, ``startup``, ``lengths``, ``relearn``
   * - Report taken from H before the decision
     - the five hold runs, ``stalls``, ``startup``, ``lengths``, ``relearn``
   * - ``acquired`` not looked at
     - ``hold_config``, ``hold_relearn``, ``hold_reset``, ``hold_random``, ``stalls``, ``startup``, ``lengths``, ``relearn``
   * - ``acquired`` taken before the decision instead of after it
     - ``hold_config``, ``hold_relearn``, ``hold_random``, ``stalls``, ``startup``, ``lengths``, ``relearn``
   * - Carried ``relearn`` not looked at
     - ``hold_relearn``, ``stalls``, ``startup``, ``lengths``, ``relearn``
   * - Only a ``relearn`` carried from an earlier ramp looked at, not the ramp's own
     - ``hold_relearn``, ``stalls``, ``startup``, ``lengths``, ``relearn``
   * - Status bit 5 stuck at 0
     - the five hold runs, ``stalls``, ``startup``, ``lengths``, ``relearn``

From the repository's root, ``make bench`` still passes on the base RTL (11 of 11 runs, lines 100% of 447, branches 100% of 146, 30 of 30 and 19 of 20 mutants), ``make eco-rtl`` and ``signoff run signoff/jalousie-eco.toml -j 4 --only design,bench --out build/signoff/eco-sources`` pass on the B stepping (12 of 12 runs), and ``python3 model/generate_cases.py`` leaves tests/cases as committed.
