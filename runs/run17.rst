Run17: the x20 hunt and core-reset AXI mends laid out, with a 6 ps hold margin
=============================================================================

Three changes go into one new layout. The x20 read side keeps the head that
holds ``first`` at a misalignment and flushes both halves when a lone
``first`` can wait no longer (commit f80744e, ``test=realign``). The register
block answers SLVERR for ``STATUS``, ``ERROR`` and the counters until the
core is out of reset (d80a45c, ``test=reset_core_axi``). The hand-off hold
margin is 6 ps at FF, and the ECO and final stages repair to it (859f230).
Each RTL change gives its failing bench lines in its commit message.

Run16, stopped
--------------

Run16 laid out a first x20 mend without the overrun guard
(``make final NUM_CORES=10`` in a clean clone of 859f230 with that RTL, on a
new machine of the same kind, 15 cores and 48 GB, about twice as fast as
run15's). It was stopped in its ECO stage once the bench showed that mend
failing ``test=realign`` with seed 8::

   ERROR at 17638.008 ns (core cycle 19843): realign -300 ppm, half B -1.129 ns after A,
     half A valid low for one flit, then 0 flits and a null: STATUS reads c1 after the
     second null, port A not receiving

A trace of that seed showed the cause. A one-half null right after a null
left half B's first beat waiting for half A, which was empty, and the next
pair of ``first`` marks paired half A's flit after the null with half B's
flit before it. At the next beat 0 half B held ``first`` again, with 7 beats
in its buffer. The mend kept that head and let it wait, and the writer
overran it (11 beats in a 10-entry buffer), so the halves paired only at the
third null. Each elastic buffer now raises ``rd_deep`` once ``EB_DEPTH - 4``
beats are visible, and a lone ``first`` in such a half flushes both halves at
once. With that guard ``test=realign`` passed seeds 1 to 400 (24,800 events,
none without pairing by the second null; four seeds stop on the bench's own
skew placement, a testbench limit). Run16 reached the ECO with these figures,
which were not used further::

   Tree step: RSZ-0032 "Inserted 1704 hold buffers."
   Global route: worst setup slack 20.7 ps, worst hold slack 11.0 ps, no overflow
   Detailed route: [INFO DRT-0199]   Number of violations = 0.  (35 min 39 s)

Run17, stopped in its final stage
---------------------------------

Run17 laid out the RTL of d80a45c (both mends, the overrun guard included)
with the flow of 859f230: ``make final NUM_CORES=10`` in a clean clone with
an empty build folder::

   1_2_yosys 113 s, 2_1_floorplan 40 s, 3_3_place_gp 250 s, 3_5_place_dp 99 s,
   4_1_cts 367 s, 5_1_grt 769 s, 5_2_route 2,231 s
   Global route: worst setup slack 20.0 ps, worst hold slack 0.5 ps, no overflow
     ([WARNING RSZ-0064] Unable to repair all hold checks within margin.)
   Detailed route: [INFO DRT-0199]   Number of violations = 0.

The tree step's core clock balance made the tree worse, and its review did
not see it::

   core_clk balance, round 1: 5551 sinks, 247.0 to 336.7 ps, mean 284.3, skew 89.8 ps
   core_clk balance, round 1: stage 40.7 ps, 44 late leaves rehung, 73 early leaves delayed
   core_clk balance, round 2: 5551 sinks, 235.1 to 409.1 ps, mean 303.1, skew 174.0 ps
   core_clk balance, round 2: 66 changes of the last round taken back
   core_clk balance: 33 buffers added, 248.0 to 399.2 ps, mean 296.1, skew 151.2 ps at the slow corner

Round 1 hung two groups of late ``u_window.hold_clk`` leaves on a new buffer
each (``clkbal_16`` and ``clkbal_17``), driven from ``u_window.hold_clk``
itself, the output net of the window's clock gate, at the leaves' centre,
about 67 um east of the gate (read from run17's ``4_cts.odb``). The long wire on the gate's
output slowed the whole branch, and the review, which judges each added
buffer by its own leaves only, kept both. On the routed database the ECO
found the branch 104 to 143 ps after the mean, and its slew session found
the gate's output net with three loads::

   ECO before: slow setup -42.5 ps, hold -21.1 ps
   ECO clock, pass 1: 5551 clock pins, 245.8 to 438.3 ps, skew 192.5 ps
   ECO clock: clkbuf_0_u_window.hold_clk BUFx12_ASAP7_75t_L to BUFx12_ASAP7_75t_SL, 445 pins 123.8 to 142.9 ps from the mean
   ECO clock: 569 buffers swapped, 281.6 to 401.1 ps, skew 119.5 ps at the slow corner
   ECO after: slow setup -10.0 ps, hold -15.4 ps
   ECO after: fast setup 167.0 ps, hold -11.4 ps
   ECO buffer: u_window.hold_clk split, 2 of 3 loads on eco_slew_1 at (153.6, 88.7)

The final stage started from -9.9 ps of SS setup and -14.5 ps of FF hold.
Its delay-cell session chose 62 register pins and left 17 SRAM inputs
(``u_tag0``, ``u_tag1``, ``u_pay0`` to ``u_pay2``, -11.7 to +0.5 ps) to the
Vt pass, which does not reach them. Setup cannot be mended there, so run17
was stopped in that session's route. It has no sign-off run.

Fixes, and run18
----------------

* ``flow/core_balance.tcl`` hangs a late leaf only on a buffer's output net,
  never on a clock gate's (8883ec8), and takes back a whole round that raised
  the skew, freezing its leaves (6b66a34).
* ``flow/final_hold_buffer.tcl`` takes SRAM data pins as well (8ba4eb5). A dry
  run on run17's ECO database chose 95 pins and legalized a delay cell for
  each without moving another cell.

Run18 starts from run17's placement (same synthesis and stamps) with these
changes. At its tree step round 1 again raised the skew (89.8 to 107.5 ps,
low end 235.1 ps), so the round was taken back whole and the tree went on at
89.8 ps, against 61.1 ps in run16's placement::

   core_clk balance, round 2: skew rose from 89.8 to 107.5 ps, every change of the last round taken back
   core_clk balance: 2 buffers added, 247.0 to 336.7 ps, mean 284.3, skew 89.8 ps at the slow corner

Run18 went on through global route (worst setup slack 16.6 ps, worst hold
slack 11.0 ps, no overflow; 1,538 hold buffers at the tree step) and detailed
route (36 min, 0 violations), and was in its ECO stage when its machine was
shut down. Its build folder was lost with the machine, so it has no ECO
result and no sign-off run. Run19 lays out the same commit, 8ba4eb5, again
from an empty build folder (``runs/run19.rst``).
