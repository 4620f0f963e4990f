Surviving mutants: runs, a better test and proofs
=================================================

Release 1.0's mutants checks left five survivors at the engine (1, 8, 92, 94, 109) and two
at the top (15 in hi0's ``table_busy_ahead``, 20 in hi1's pre-emphasis zero flag). For each
we repeated its runs on the check's own mutated netlist, with every change of an output port
printed, and compared the trace with the one of the same run without a mutant. The runs used
the check's all-ones start. None of the seven changed a port in any run of the release's
bench (10 engine runs, 11 top runs), so each was then worked out from the RTL and the
check's netlist, which does not always match the check's one-line description.

What each survivor changes
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 8 30 42 20

   * - mutant
     - change in the check's netlist
     - effect at the ports
     - answer
   * - 1
     - ``~test_mode`` stuck at 0 behind the reset synchronizer's bypass, so
       ``rst_sync_n = bypass | stage[1]``
     - None. stage[1] is cleared asynchronously by the same pin, so it is 0 whenever the
       bypass is.
     - proved equal
   * - 8
     - ``group_apply`` read from stage 0 of the control pipeline, two cycles early
     - None seen. The flag differs only in the two cycles after a frame's last group, where
       ``group_valid`` is low. The pairing control takes the flag only with a frame's first
       valid point.
     - proof undecided, listed
   * - 92
     - the first stage of the parity clear's synchronizer keeps its value in reset
     - After an odd number of parity clears that stage holds 1 through a reset of the clear
       crossing while the ring end is back at 0, so the release sends one more clear. A
       parity flag set before ring_rst_n alone reads 0 after it.
     - caught by the new test
   * - 94
     - ``tag[8]`` of the front end keeps its value in reset
     - None seen. For one cycle after reset the pairing control sees the tag that stood
       there as reset asserted. A first point restarts its write at group 0, and the first
       frame after reset restarts it again before any read.
     - proof undecided, listed
   * - 109
     - the transform's end-of-frame report takes half, sof and apply at the writes of words
       other than 31
     - None seen. Every write of one frame carries the same half, sof and apply.
     - proof undecided, listed
   * - 15 (top)
     - ``table_busy_ahead[2]`` looks at the group at the table pins instead of two cycles
       ahead
     - A ring table access in a real frame can no longer start in frame cycle 31, so it runs
       in frame cycles 33 to 35 instead of 32 to 34, and its acknowledge toggles one main
       cycle later. Only ``ring_out`` can show it, as TAB_CMD busy clearing one ring cycle
       later when that acknowledge lands just before a ring edge.
     - listed, see below
   * - 20 (top)
     - the pre-emphasis zero flag stuck at 0
     - None seen. The unpacker forces the loading to 0 outside the valid groups of a real
       frame, so a zero frame's points are 0 without the flag.
     - proof undecided, listed

The new test
------------

A parity error can only come from a table entry that the ring never wrote, since every ring
write stores a correct parity bit. The mismatch run now starts by writing every entry of
the typical set but entry 0, which keeps what the table held at power-up. A ring read
returns its parity bit unchecked, so the bench knows whether a real frame over it must set
STATUS bit 0. The run then sets the flag with a frame, clears it once (an odd count on the
clear crossing), sets it again, and checks that ring_rst_n alone keeps it and that rst_n
clears it. The check's run of mutant 92 fails with::

   ERROR 16521713 ns ring: STATUS parity kept across ring_rst_n: node 0 address 20 read 0000, expected 0001 under mask 0001
   ERROR 16581713 ns ring: STATUS parity a frame after ring_rst_n: node 0 address 20 read 0000, expected 0001 under mask 0001
   BENCH FAIL mismatch: 2 errors

Two limits of the test. The samples of the two frames over entry 0 depend on what it held
and are not compared, although smp_sof, the link and the flags still are. From an all-zero
start entry 0 has a correct parity, the flag stays 0, and only its clear is checked. The
bench's plain runs start from zeros, while the check's mutant runs and the gate-level runs
start from ones or random values, where entry 0's parity is wrong.

Mutant 15 and the specification
--------------------------------

The specification fixes the frame cycles of a table access (Engine, Tables), which no port
shows. At the ports the access is seen only through TAB_CMD busy, after the acknowledge has
crossed into the ring domain, and the interface gives only a bound for that (Interface,
Engine registers: a command completes within one frame of reaching the main domain). Both
placements of the access meet that bound, and the specification gives no latency in ring
cycles from the access to busy clearing. A test that told the two apart would have to take
the synchronizers' edge counts from the RTL, so we wrote none and list 15 as a survivor.

Proofs
------

``tools/mutant_proof.sh`` applies a survivor's patch (``tests/cases/mutant_N.patch``) to a
copy of the RTL, synthesizes the copy and proves it against the unchanged RTL with the
equivalence tool (``make mutant-proof-N``, settings in ``tools/checks.mk``). The engine is
compared after 16 cycles of both resets, with the registers that no reset sets (the
datapath's) free to take any value after it.

==========================  ==============  ============================================
mutant, module              verdict         from the report
==========================  ==============  ============================================
1, dmt_reset_sync           EQUIVALENT      from any power-up state, 1.4 s
92, dmt_sync (bad input)    NOT-EQUIVALENT  differs at q[0] in frame 10, 1.5 s
20, dmt_frontend            NOT-EQUIVALENT  differs at pt_data[0] in frame 42, after a
                                            reset of 12 cycles
20, dmt_engine              INCONCLUSIVE    no relation between the registers found:
                                            from any power-up state and without
                                            synthesis's hints (721 s), after the reset
                                            (859 s) and after the reset with the
                                            datapath free (577 s of 600)
8, dmt_engine               INCONCLUSIVE    the same, after the reset with the datapath
                                            free, 592 s of 600
109, dmt_engine             INCONCLUSIVE    the same, 552 s of 600
94, dmt_engine              INCONCLUSIVE    the same, 572 s of 600
==========================  ==============  ============================================

Survivor 1 is proved. 92 is the bad input that shows the proof failing on a mutant that
changes an output. The front end's own outputs do differ under mutant 20: in the proof's
trace ``pt_data`` differs in cycles where ``rst_sync_n`` and ``pt_valid`` are low, which the
module's boundary counts and the engine's pairing control never takes in. At the engine the
search found no relation between the two designs' registers within its budget, so 20 stays a
survivor, as do 8, 94 and 109, with the reasons in the table above. Undecided proofs are not
passes, and ``make check-mutant-proofs`` fails on them.

Runs and figures
----------------

All from the worktree of this change, with the netlists of run ``release`` copied into the
build folder for the gate-level runs. Each run had its own output folder under
``build/signoff/`` (``bench_engine``, ``mutants_dmt_engine``, ``gatesim_engine``,
``mutants_dmt_tx``, ``bench_dmt_tx``, ``bench_engine_eco``).

=============================================================  ==================================
command                                                        result
=============================================================  ==================================
``signoff run signoff/dmt_engine.toml --only bench,coverage``  bench 14 of 14, lines 99.14%,
                                                               branches 98.55%
``signoff run signoff/dmt_engine.toml --only mutants``         28 of 30 and 18 of 20, 240 s
``signoff run signoff/dmt_engine.toml --only gatesim``         20 of 20 items, 214 s
``signoff run signoff/dmt_tx.toml --only mutants``             28 of 30 and 20 of 20, 780 s
``signoff run signoff/dmt_tx.toml --only bench,coverage``      bench 15 of 15, lines 99.30%,
                                                               branches 98.31%
``signoff run signoff/dmt_engine_eco.toml --only bench``       bench 15 of 15, on the late
                                                               change's copy of the bench
=============================================================  ==================================

==========================  =================  =================
mutants, default seed       release 1.0        now
==========================  =================  =================
engine, all                 28 of 30 (93.3%)   28 of 30 (93.3%)
engine, control             17 of 20 (85.0%)   18 of 20 (90.0%)
engine survivors            1, 8, 92, 94, 109  1, 8, 94, 109
top, all                    28 of 30 (93.3%)   28 of 30 (93.3%)
top, control                20 of 20           20 of 20
top survivors               15, 20             15, 20
==========================  =================  =================

The engine's ten runs took 2.2 s of simulation together and the top's eleven 18.1 s, within
the 40 s that each level's design file allows. The draw is the same, and every other mutant
has the verdict it had in the release. At gate level the mismatch run found entry 0 with a
wrong parity from the ones start and from two of the three random starts, and with a right
one from the third, on both netlists.

What failed or was not done
---------------------------

* The patches first stood in a folder of their own under ``tests/cases``, and ``make
  eco-source`` failed on it (``sha256sum: tests/cases/mutants: Is a directory``), since the
  late change's copy takes every entry there. They are plain files now, and the copy and its
  bench pass.

* The top's bench is unchanged. Neither of its survivors has a test written from the
  specification: 15 for the reason above, 20 because no port shows it.
* The top's gate-level runs were not repeated, since neither its bench nor its netlists
  changed.
* The proofs at the engine run out of budget. A proof of 8, 20, 94 or 109 needs an
  invariant across the pipeline that the search did not find.
