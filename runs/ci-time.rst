CI time
=======

The requirements aim at 30 minutes for the test command. A clean clone of b2035de (the
release's design) took 40 minutes 25 s on this machine with nothing else running, and CI's
own run of af9540e took 79 minutes.

Those figures and the first attempt below are an earlier machine's. The second and third
attempts were timed on the machine of run ``release-1.0.1-repeat`` (15 cores of 2.0 GHz),
about twice as slow as that of run ``release-1.0.1-rebuild``; "this machine" in their
sections means it.

Where the time went
-------------------

The steps' start and end, from the stage logs and the sign-off runs' folders of that clean
run (4 threads a layout stage, 6 steps side by side):

=====================================  =========  ==================================
step                                   minutes    what it waited for
=====================================  =========  ==================================
engine layout, synthesis to views      17.2       nothing
- of which clock tree                  5.6
- of which the flow's last timing      2.3
top layout, synthesis to GDS           8.7        the engine's views
- of which the flow's last timing      1.5
top timing run (routing, constraints,  14.4       the top's GDS
slack)
- of which routing                     14.4       (constraints 10.6, slack 6.2)
function checks, both levels           9.1        nothing, beside the engine's layout
engine layout and timing runs          11.2       the engine's GDS, beside the top's
=====================================  =========  ==================================

The critical path is the engine's layout, the top's layout and the top's routing check, 40.3
minutes in all. The routing check traces the shapes, checks the die in tiles, and then checks
again, strip by strip, the two tiles whose edges held markers (tiles 17 and 21, about nine
minutes one after the other). That part is the sign-off's own and follows from the layout.

Changes
-------

- Both levels' databases came out the same at 4 and 8 threads (``repeatable-builds``), so
  CI lays them out at 8 threads. In run ``release`` the engine took 13.0 minutes and the top
  7.7 at 8 threads.
- The flow's last timing on the final extraction, with the engine clock pin budgets, is a
  target of its own beside the final database. The engine's views and the top's layout no
  longer wait for it, nor does the top's timing run.
- The steps off the critical path run at nice 10, so that the layouts and the top's timing
  run get the cores first.

No check was dropped or narrowed.

Measured
--------

The test command itself was not timed on a clean clone after these changes: every run of
that length shared the machine with the release build. The release build of commit 1dad12d
(``make signoff`` at 8 threads, run ``release-1.0.1``) gives the layout part of the path:

===================================================  =========
step of the release build, 8 threads                 minutes
===================================================  =========
engine, start to its views                           13.6
top, floorplan to GDS, beside the late change's ECO  7.3
===================================================  =========

With the top's timing run at the 14.4 minutes above, the critical path comes to about 35
minutes, against 40.3 before. The aim of 30 minutes is not met. What sets the rest is the
engine's clock tree and global route (6.3 minutes together in that build) and the top's
routing check, which is the sign-off's own. CI's own time for this commit is the figure of
its next run.

CI's own run of commit d2670e4, the first with these changes, took 2,874 s (47.9 minutes),
against 4,711 s for af9540e.

Looked at and left
------------------

The top's flow reads only the engine's LEF and its slow and fast Liberty, while CI's engine
step also writes the typical view and the engine's GDS before the top's step starts. In run
``release-1.0.1-rebuild`` the engine's final SPEF was written at 05:03:29, its GDS at
05:03:38, and its slow, fast and typical Liberty at 05:03:44, 05:03:53 and 05:05:47 (the
files' times; the last session waited for a make job), about 15 s a session. Taking the
typical view and the GDS off the top's path would save well under a minute, so it was not
made.

The rest of the path is the layouts' own stages and the sign-off's routing check of the
top. Shortening it means another floorplan or flow for a level (the top started on early
engine views, for instance), which changes the layouts and calls for a new sign-off, or a
faster routing check, which is the sign-off's own. Neither was tried. The critical path
therefore stays near 35 minutes by the stage times (not timed on a clean clone), against the
aim of 30. This was the first of the three attempts that the aim allows; the second and
third follow.

On another machine
------------------

Run ``release-1.0.1-repeat`` built the release on a machine of 15 cores at 2.0 GHz, which
took about twice the time for every stage: the engine's views after 29 minutes and the top's
GDS after 53, against 15.4 and about 25 in run ``release-1.0.1-rebuild``, and 92 minutes for
the top's whole sign-off run against 36 for its release run there. CI was not timed on that machine; by those stage
times its critical path there would be well over an hour.

Second and third attempts
-------------------------

Both were made on the machine of run ``release-1.0.1-repeat`` (15 cores of 2.0 GHz).

- Second (commit 63a7ce8): the function checks (lock, design, bench, coverage and mutants
  at both levels) ran at normal priority beside the engine's layout, which is on the
  critical path; they now run at nice 10 like every other step off it. The top's synthesis,
  which needs nothing of the engine, starts at once. The top's layout starts on the
  engine's LEF and slow and fast views; the engine's GDS, which only the top's GDS step
  reads, and its typical view are made beside it.
- Third (commit 6349963): the layouts take 14 threads in place of 8. Before the change, a
  build of both levels at 14 threads (``make THREADS=14 build/dmt_tx/final.gds`` on a clone
  of 63a7ce8 with a build folder of its own, at nice 19 beside the release runs) gave the
  same synthesized netlists, engine LEF and slow and fast views, final DEF and GDS at both
  levels as the release build at 8 threads, by SHA-1 (engine DEF 87141429bdc5, top DEF
  84b910d01142, engine GDS 673db47e2a6e, top GDS 57e65cfabb04).

Measured
~~~~~~~~

``.ci/run`` (which sets an empty HOME of its own) on a clean clone of commit 6349963, with
nothing else running, from 18:04:46 to 19:06:32: 3,706 s (61.8 minutes), ending ``ci: 17
steps passed``. Its final DEF and GDS at both levels have the SHA-1 sums above, so CI judged
the release's layouts. The steps, from a sample of the running processes every 10 s
(minutes from the start):

=============================================  =====  =====  =======
step                                           from   to     minutes
=============================================  =====  =====  =======
function checks, engine (nice 10)              0.2    4.3    4.2
function checks, top (nice 10)                 0.2    12.6   12.4
engine, synthesis to LEF and slow and fast     0.2    22.1   21.9
views (14 threads)
- of which clock tree                                        5.8
- of which global route                                      4.4
- of which detailed route                                    2.8
- of which extraction and timing ECO                         5.2
engine GDS and typical view                    22.2   22.6   0.3
top, floorplan to final database (14 threads)  22.2   34.4   12.2
top GDS                                        34.6   35.3   0.7
engine's layout and timing runs, early         22.7   42.1   19.4
check, floorplan, equivalence, last timing
(nice 10)
top's timing run (routing, sdc, constrained,   35.3   61.8   26.4
exceptions, slack; from its folder's times)
top's layout run, early check, floorplan,      35.4   43.1   7.7
equivalence, feed points, four-state,
latency, SLVT, scan shift (nice 10)
=============================================  =====  =====  =======

The critical path is the engine's layout to its views (22.2 minutes), the top's layout and
GDS (13.1) and the top's timing run (26.4). Within that run (18:40:06 to 19:06:31), the sign-off's
routing check set the time: it traced the shapes (to 18:41:27), checked the die in tiles and
tile 17 again as a whole (to 18:48:56), then tile 17 strip by strip in six sessions (11.3 minutes,
one strip alone 6.9), and tile 21 as a whole and in six strips (6.2 minutes), each session
at 4 threads and one after another. The timing checks of the same run ended at 18:58:42,
7.8 minutes before it.

The top's floorplan was written 4 s after the engine's slow and fast views and 13 s before
the engine's GDS: on this machine the second attempt's reordering saved well under a minute,
as the first attempt's notes foresaw. The second attempt's lower priority for the function
checks and the third attempt's threads were timed together, not apart (below).

Before these two attempts
~~~~~~~~~~~~~~~~~~~~~~~~~

The same ``.ci/run`` on a clean clone of commit d016f8d (the release's documents, with CI as
the first attempt left it: layouts at 8 threads, function checks at normal priority, the top
after the engine's GDS and views), with nothing else running, from 19:06:53 to 20:12:24:
3,931 s (65.5 minutes), ``ci: 17 steps passed``, with the same final DEF and GDS. Against
it:

=================================================  ===============  ===============
part of the critical path, minutes                 d016f8d          6349963
=================================================  ===============  ===============
engine's views written                             23.0             22.2
- of which the engine's clock tree                 7.8              5.8
- of which extraction and timing ECO               4.1              5.2
top, floorplan written to GDS                      12.1             13.1
top's timing run starts                            35.3             35.3
top's timing run                                   30.2             26.4
- of which the routing check's strips              19.8 (one strip  16.6 (one strip
                                                   alone 8.0)       alone 6.9)
whole test command                                 65.5             61.8
=================================================  ===============  ===============

The layouts took the same 35.3 minutes in both. The engine's clock tree gained 2 minutes with
the function checks at a lower priority, its timing ECO lost 1.1, and the top at 14 threads
took a minute longer than at 8, beside the engine's checks at nice 10. The 3.7 minutes
between the two runs lie, within a few seconds, in the sign-off's routing check of the same layout, whose slowest
strip was another one in each run: that is the check's variation from run to run, not a
gain of the attempts. The second and third attempts therefore shortened nothing that these
two runs can tell apart; CI keeps them, since they change no layout and no check, and
6349963 is the configuration that was timed.

What sets the rest
~~~~~~~~~~~~~~~~~~

The aim of 30 minutes is not met after three attempts. The best figure is 61.8 minutes on a
clean clone of commit 6349963 (above), and 65.5 for d016f8d on the same machine. The
sign-off's routing check of the top alone takes 26 to 30 minutes of it on this machine, at 4 threads a session whatever the cores given to the
run, and it can start only on the top's routed layout. (Two short runs of the engine's
routing check, each stopped once its first tile session had started, gave that session 4
threads with ``-j 12`` and 2 with ``-j 2``.) The layouts before it take 35.3 minutes, at 8
threads or at 14. Shortening either further means another
floorplan or flow for a level, which changes the layouts and calls for a new sign-off, or a
faster routing check, which is the sign-off's own. CI's own time for commit 6349963 is the
figure of its next run; CI's run of commit d016f8d took 5,218 s (87.0 minutes).
