CI time
=======

The requirements aim at 30 minutes for the test command. A clean clone of b2035de (the
release's design) took 40 minutes 25 s on this machine with nothing else running, and CI's
own run of af9540e took 79 minutes.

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
aim of 30; of the three attempts that the aim allows, only the first has been made.

On another machine
------------------

Run ``release-1.0.1-repeat`` built the release on a machine of 15 cores at 2.0 GHz, which
took about twice the time for every stage: the engine's views after 29 minutes and the top's
GDS after 53, against 15.4 and about 25 in run ``release-1.0.1-rebuild``, and 92 minutes for
the top's whole sign-off run against 36 for its release run there. CI was not timed on that machine; by those stage
times its critical path there would be well over an hour.
