Flat setup against the top's sign-off
=====================================

In run ``release`` the top's whole sign-off run read setup +4.5 ps at SS, and the project's
flat timing +1.7 ps, which it gave as the top's own figure too. We traced the difference on
one endpoint that both report, ``u_splitter.word_data[242]`` from ``bs_data[242]``, using the
sign-off's report of that run (timing, func, SS) and the flat timing's session of the top
alone on the engine's views (``top.func.slow``), both on the same netlist and SPEF.

=================================  ============  ============  ==========
step (ps)                          sign-off      flat timing   difference
=================================  ============  ============  ==========
reference register's clock pin     539.3         542.3         +3.0
input external delay               330.0         330.0         0
data arrival at D                  1171.7        1174.7        +3.0
capture clock at CLK               1215.6        1215.8        +0.2
uncertainty and setup time         -39.3         -39.3         0
slack                              +4.6          +1.7          -2.9
=================================  ============  ============  ==========

The data path (302.4 ps from the port to D) and the capture clock agree within 0.2 ps, so
derates, extraction and the engine's view add nothing here. The whole difference is the
port reference. The constraints count the bit stream's 330 ps from the register nearest the
mean clock arrival, which the sign-off's helper chooses in each session. The sign-off's
session chose ``u_splitter.g_link[6].u_link.g_bank[3].word[9]``, and the project's session,
which runs in the layout tool, chose ``word[181]`` of the same bank. Both lie at the mean
within a fraction of a picosecond, midway between early and late arrival, but the later
register's late arrival, which launches the port's data, is 3.0 ps later. The same session in
the static timer alone chose a third register (``u_splitter.g_link[2].u_link.g_bank[1].word[206]``).

The sign-off's figure binds. The port budget is a contract with the encoder, and the
reference that the sign-off chose is the one that its run records and that the hand-off's
constraints state. The flat timing's +1.7 ps is 2.9 ps pessimistic on the top's own input
paths. Paths that cross the engines' pins have no other measure than the flat timing, and
those read more slack than the top's inputs in this run.

What was run: the two reports of run ``release`` were read, and the project's session of
the top was repeated in the layout tool and in the static timer, giving the two references
above. The flat timing was not changed.
