Repeatable builds
=================

The top's hold at FF read +6.3 ps in run ``closure``, a build made step by step, and +10.9 ps
in run ``release``, a clean ``make signoff`` of the same scripts. We looked for the first stage
whose output differs between builds and for inputs that a stage reads without its content
sum knowing.

Builds compared
---------------

The closure build no longer exists, since the machine that held it was replaced, so its
stages can't be hashed. Two clean builds of the release's design were at hand: run
``release`` (``make signoff`` of d91f88c at 8 threads) and the clean CI run of b2035de (4
threads), whose design, scripts and configurations equal d91f88c's. Every stage's database
and the final DEF and netlist are equal at both levels:

===========================  ==============  ==============
file (first 12 hex digits)   8 threads       4 threads
===========================  ==============  ==============
dmt_engine synth.v           eac54a8e6127    eac54a8e6127
dmt_engine place.def         b57fd72392c2    b57fd72392c2
dmt_engine route.odb         a799a15e6e99    a799a15e6e99
dmt_engine final.def         679120894619    679120894619
dmt_engine final.v           1974bf8c3ef0    1974bf8c3ef0
dmt_engine final.gds         fb441eed40ef    ef9aa5dbfa93
dmt_tx synth.v               3ec5ed7bb583    3ec5ed7bb583
dmt_tx place.def             30bbdec012c1    30bbdec012c1
dmt_tx route.odb             234ae40674b3    234ae40674b3
dmt_tx final.def             bec36b189c38    bec36b189c38
dmt_tx final.v               2db58f3034dc    2db58f3034dc
dmt_tx final.gds             25e49125d3f0    4db205176192
===========================  ==============  ==============

The floorplan, grid, tree, global route and timing ECO databases are equal too. So the thread
count changes nothing up to the final DEF. Only the GDS differs, and only in its timestamps:
the library header and each structure carry the time of writing (14:42 and 18:45 above).
Written again without timestamps, both streams give the same file.

The closure build's flow read +2.06 ps and +10.90 ps in its last timing, as run ``release``
does to the hundredth, while its sign-off run read +6.3 ps and run ``release``'s +10.9 ps. So
its layout most likely equalled the release's, and the 4.6 ps lay in what the sign-off run
read rather than in the layout. What that was can no longer be found: the sign-off command's
version at the time was not recorded, and its port budget helper, which the constraints
source, was not part of any stage's sum.

Inputs outside the sums
-----------------------

Reading every stage script for what it opens, and comparing with its sum:

- The constraints source the sign-off's port budget helper from its installation, and every
  stage reads the constraints. A new sign-off release can change the helper, and with it the
  port budgets of every stage, while no sum changes.
- The kit's LEF, Liberty, extraction rules, track script and RC script, and the cell GDS and
  layer map that the merge reads, live in the flow's installation. A sum held the layout
  tool's version but not these files.
- The thread count is in no sum. Both levels came out the same at 4 and 8 threads, so this
  is not a cause here.
- A sign-off run reads the build folder as it is when the run starts, and make does not tie
  the two. A run started after a partial rebuild judges a mix of old and new views.

Fixes
-----

- The content of the kit's files and of the helper that the constraints source joins every
  content sum, and make stops with the file's name when one is missing.
- The GDS merge writes no timestamps. Two merges of the release's engine DEF gave equal files
  (e3da46b3a619).

Step by step against clean
--------------------------

With the fixes in (commit fbd1bcd, the release's design), one build folder was built clean
with ``make dmt_engine-gds views dmt_tx-gds THREADS=4`` (26 minutes, with other work on the
machine). Then ``flow/route.tcl`` had a comment line appended and the same command rebuilt
both levels from routing, and with the script restored the same command rebuilt them from
routing again. The three builds gave the same files:

==============================  ==============  ==============  ==============
file (first 12 hex digits)      clean           touched         restored
==============================  ==============  ==============  ==============
dmt_engine final.def            679120894619    679120894619    679120894619
dmt_engine final.gds            e3da46b3a619    e3da46b3a619    e3da46b3a619
dmt_engine views, LEF           cf707d139d3e    cf707d139d3e    cf707d139d3e
dmt_engine views, fast Liberty  131a81d15ada    131a81d15ada    131a81d15ada
dmt_tx final.def                bec36b189c38    bec36b189c38    bec36b189c38
dmt_tx final.gds                8f63e8e0e584    8f63e8e0e584    8f63e8e0e584
==============================  ==============  ==============  ==============

The final DEFs also equal those of run ``release`` at 8 threads. The views came out equal
after each rebuild, so the top's floorplan sum did not change and the top was rebuilt from
routing only, as its own route script had changed.
