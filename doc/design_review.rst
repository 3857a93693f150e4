Design review
=============

The plan of RXLL was reviewed before design work by reviewers who had only the
requirements and the plan. They worked concrete cases through it and reported
the faults they could show. A second set of cases came from a later reading of
the plan and the requirements. Each row gives the failing case, its severity,
the fix now in the specification, and the test or run that covers it. Bench
runs are named by their plusargs (``signoff run --only bench``), and the Murphi
models run under ``make model``.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - x20 after a replay. The drain commits 22 in the cycle that flit 23 is
       in stage K. If K reads the old ``E`` it parks 23 while the drain finds
       entry 23 empty and stops, and 23 is stranded or an old payload is later
       delivered.
     - high
     - One update point per port and cycle. Stage K judges after the same
       cycle's drain commit, the drain sees the park from the next cycle, and
       every delivery clears its entry.
     - ``stage_k_pipeline.m``; bench run ``test=replay``
   * - R2
     - ``E`` = 40. 40 fails and is requested, 41 to 44 park, 45 fails while
       the request is outstanding, then only nulls follow. After 40 is
       replayed the drain stops at 45 with nothing behind it and nothing
       requests 45.
     - high
     - Failures are counted in ``fails``. A request is raised whenever none is
       outstanding, ``E`` is a hole, and flits are parked or ``fails`` is
       above zero.
     - ``replay_messages.m``; bench run ``test=r2``
   * - R3
     - Facing ``u_pay0`` and ``u_pay1`` across one 20 um channel puts 1,042
       pins into about 877 usable tracks.
     - high
     - Each pin edge gets its own space: ``u_pay0`` and ``u_pay1`` mirrored
       (pins east), ``u_pay2`` and ``u_pay3`` not, tag macros in the central
       gap.
     - global-route congestion map of the placed design
       (``runs/2026-12-20-place.rst``): 57% of the raw tracks in each pin
       channel, no overflow
   * - R4
     - x20 traffic and ``rx_rst_b_n`` pulses. Half B restarts its beat count
       on the remote's beat 1, so every flit pairs the wrong bytes and the
       link never recovers.
     - high
     - A write side hunts for a null after its reset and marks the first
       flit after every null. In x20 the core flushes both read sides and
       starts only on a read in which both halves show that mark.
     - bench run ``test=reset_half``
   * - R5
     - A core reset alone in mid-traffic sets ``E`` to 0 while the remote is
       at 172.
     - high
     - A core reset is a link restart. The port stays down until the link is
       started and its halves have been reset after it, and the remote starts
       at 0.
     - bench run ``test=reset_core``
   * - R6
     - Latency was counted from the last beat's read, and with both x10 ports
       finishing together port B overwrote its waiting flit register.
     - medium
     - Beats load the flit register directly. x10 ports read at fixed phases
       two cycles apart. Latency is 8 (x20) and 10 (x10) cycles from the first
       read.
     - bench runs ``test=workload`` and ``test=x10`` (latency figures)
   * - R7
     - A replayed flit carries an older remote acknowledge than a flit
       parked after it, and a transmit link layer frees 255 entries.
     - medium
     - The transmitter writes its current acknowledge into every flit it
       sends or replays, and the receiver forwards only a newer one.
     - ``replay_messages.m``; bench run ``test=replay``
   * - R8
     - With lane-interleaved bytes a two-byte burst across a beat boundary
       falls into one interleave and cannot be corrected.
     - medium
     - Each lane carries consecutive bytes in both modes.
     - bench run ``test=fec``; reference model self-test
   * - R9
     - SRAM clock pins 60 ps early and a flop on a late leaf give 100 ps of
       skew.
     - medium
     - SRAM clock pins count inside the 80 ps, at most 30 ps early, with hold
       buffers allowed for.
     - ``scripts/measure/measure.py`` and ``runs/run2_clock_trees.rst``: at
       the tree step 56 ps of skew with the SRAM pins at most 22 ps early;
       the routed figures and fast-corner hold in sign-off are still open
   * - R10
     - x10 at ``EB_DEPTH`` 6 needs more than six entries.
     - medium
     - The specification derives the least depth (10).
     - bench run ``test=ppm +ppm=300``, which runs +300 ppm and then
       -300 ppm, x20 and x10 each, at ten entries
   * - R11
     - The outline was sized from area after scan and repair, giving 42 to
       46% at the start.
     - low
     - The core is (synthesized area + 6,400 um2) / 0.52.
     - ``scripts/check_floorplan.py`` in CI: 52.8% starting utilization

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - x20. The drain commits 20 while 21 is in stage K and judged deliverable,
       so both need the bus and a later direct delivery overwrites 21 in the
       only bypass register.
     - high
     - A flit is delivered directly only when its two bus cycles are free.
       Otherwise it parks, also at ``d`` = 0, and the drain delivers it.
     - ``stage_k_pipeline.m``; bench run ``test=replay``
   * - S2
     - A stale remote acknowledge more than 128 behind cannot be told from a
       new one by any modulo range.
     - high
     - The transmitter writes its current acknowledge into every replay, so
       no stale value exists, and the range check removes only repeats.
     - ``replay_messages.m``; bench run ``test=replay``
   * - S3
     - A flit fails while the drain is active. The request for the then
       current ``E`` is retired by the drain, and the failed flit is never
       requested.
     - high
     - Every failure is counted, and requested when the drain stops at the
       hole.
     - ``replay_messages.m``; bench run ``test=replay``
   * - S4
     - Start-of-flit bits cannot show that both x20 halves hold the same
       flit after one half is released a cycle late.
     - high
     - The first flit after each null carries its own mark. Both halves must
       show it in the same read, and a lone mark is discarded after four
       cycles.
     - bench run ``test=reset_half`` (halves released about a cycle apart)
   * - S5
     - One credit return per flit cannot sustain four messages per flit.
     - medium
     - The header and ``tl_crd_*`` carry a 4-bit count. The workload's
       transmitter obeys credits.
     - bench run ``test=workload``
