=============
Design review
=============

The plan was reviewed before design work against the requirements, by working concrete cases
through it. Each finding below gives the failing case, its
severity, the fix taken into the Specification and the test or run that covers it. A second
set of cases (S1 to S4) came from a later reading of the plan and the requirements. The status
column names the run that showed the outcome, or says that the check has not run yet.

Findings
========

.. list-table::
   :header-rows: 1
   :widths: 5 34 7 27 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Angle bits per two-column tone counted as 52 (SU) and 82 (MU). With an 82-bit stride tone 1's phi11
       is read from bit 82 instead of 80, and a length check rejects every valid MU report (727 bytes
       expected against 711).
     - high
     - 50 and 80 bits per two-column tone, 30 and 48 per one-column tone, MU two-column body 711 bytes.
     - Model tests of the report layout for SU and MU, one and two columns. Bench runs ``mixed`` and
       ``workload`` with tones that all differ, bit-exact.
   * - R2
     - Step-interleaved contexts retire four tones in consecutive cycles, so two engines want 16 store
       cycles within about five and ``pc_req_ready`` stays low for about 16 cycles in a row.
     - medium
     - Contexts start 15 cycles apart, engines are offset, the store takes results into a one-tone buffer
       per engine and limits the update path to 2 x ENGINES store cycles in any 15.
     - Bench run ``workload``: ``pc_req_ready`` low count checked in every 15-cycle window with the
       precoder requesting every cycle.
   * - R3
     - A table negated from positive entries saturated at +2047 cannot give -2048. MU phi code 255
       (511 pi/512) has cosine -0.99998, which is -2048 in Q1.11, but such a table gives -2047.
     - low
     - The table holds magnitudes 0 to 2048 and the sign is applied before saturation.
     - Model tests and bench run ``mixed`` with MU phi codes 255, 509 to 515 and 765 to 771.
   * - R4
     - With every station holding a matrix, a report that writes before the previous report commits takes
       the one free slot that the previous report is filling, for example after a truncated report or
       when report boundaries do not align with engine contexts.
     - high
     - Tones are written in dispatch order, a report takes the lowest free slot at its first write after
       the previous commit, an abandoned report returns its slot, old-matrix reads come from the current
       slot just before each write.
     - Bench run ``fill_truncate`` (eleven stations full, a truncated report, back-to-back reports, two
       for one station) and an assertion in the slot manager that no write targets a slot a station holds.
   * - R5
     - An asynchronously asserted reset clears the unpacker at an edge while the forced-low
       ``mac_rx_tready`` has not reached the MAC within its 424 ps budget, so the MAC counts a beat as
       taken by logic in reset.
     - high
     - Two-flop synchronized assertion and release. Ready, valid and acknowledge outputs are gated by the
       synchronized reset register, one cycle before the logic clears.
     - Bench runs ``reset_core`` and ``reset_reg``: no handshake completes during reset, and an access in
       the first cycle after each reset ends.
   * - R6
     - Gated registers miss the synchronous reset. An engine's valid bits keep old values after power-up
       and write a phantom tone when the first report opens the gate.
     - medium
     - Each clock gate is forced open while its domain's synchronized reset is asserted.
     - Four-state Icarus simulation (no unknown control output after reset) and gate-level runs from random
       starts.
   * - R7
     - A core reset during a read's acknowledge clears the read-data hold register before ``clk_reg``
       samples it.
     - medium
     - The hold register has no reset. An unacknowledged request is performed after the core reset.
     - Bench run ``reset_core`` with a register read and a register write in flight.
   * - R8
     - A core reset alone breaks framing on both MAC streams: a descriptor cut short is joined to the next
       one, and a report beat held through the reset is read as a header.
     - medium
     - Descriptor headers carry their word count and are marked by ``mac_desc_first``. After a core reset
       the unpacker discards beats until a header beat marked by ``mac_rx_tuser``.
     - Bench run ``reset_core``, resetting mid-descriptor and mid-report, then checking the next
       descriptor and the next report.
   * - R9
     - The rails and the M8 straps both run horizontally, so via stacks from M2 to M8 land only where a
       strap covers a rail, and most rows would have no power.
     - high
     - Via stacks from the M2 rails and the macros' M4 stripes to every crossing M9 strap, M8 only joining
       the M9 straps, one VDD and one VSS M9 strap over every store column.
     - check_power_grid in the flow at the floorplan, and sign-off's grid and ir checks.
   * - R10
     - Three-high store columns need about 130 um of core height with halos, while a 3:2 core at 53% for
       50,000 cells is about 126 um tall, so the frozen outline would make the store placement illegal.
     - medium
     - The minimum core height for three-high columns is stated, with mirrored pairs at most two macros
       high for a shorter core. The arrangement is chosen from the measured area.
     - The floorplan check in CI and sign-off's placement and macros checks.
   * - R11
     - A store bank's clock gate enabled from the update path's three-cycle reservation can name the
       wrong bank. With eleven stations in slots 0 to 10, report P of station 3 commits into slot 11 at
       cycle c and frees slot 3 (bank 0). Report Q of station 7, whose tone 0 waited behind P, reads its
       old matrix at c+1 and writes slot 3 at c+2. A gate enabled from the reservation made at c-1,
       before slot 3 was free, keeps bank 0 closed at c+2, the write is lost and a later read of
       station 7 tone 0 returns station 3's old matrix. Two reports of one station back to back (old
       read from the wrong bank) and a slot returned by an abandoned report fail the same way.
     - high
     - Each bank's gate is enabled by the chip enable that its macros sample at the next edge
       (``macro_enable[b] | rst``), and each report buffer port by a registered superset of its
       enable.
     - A checker bound into the store and the report buffer: every macro enabled at an edge of
       ``clk_core`` must see its own clock pin rise. Bench ``bfm_reuse_tb`` with case ``slot_reuse``
       (first writes and old-matrix reads on the slot that a commit or an abandonment has just freed
       or filled), at two and three engines.
   * - S1
     - A write is acknowledged while ``reg_req`` is still high, and a short core reset clears the core's
       acknowledge. After the reset the core takes the still-high request as new and repeats the write.
     - medium
     - The register port drops its internal request as soon as the acknowledge arrives, and the core's
       acknowledge clears in reset only while the synchronized request is low, so a performed access is
       never performed again.
     - Bench run ``reset_core``: a write acknowledged with ``reg_req`` held, then a core reset, and the
       register reads its reset value.
   * - S2
     - A descriptor cut after three of six words by a core reset, followed by a three-word descriptor, looks
       to the MAC like one complete six-word descriptor.
     - medium
     - ``mac_desc_first`` marks every header word, so the MAC drops an incomplete descriptor when a new
       header arrives.
     - Bench run ``reset_core``, resetting mid-descriptor.
   * - S3
     - After an idle core reset the unpacker discards everything up to the next ``mac_rx_tlast``, which
       is the end of the first complete report, so that report is lost.
     - medium
     - ``mac_rx_tuser`` marks each report's header beat. After a reset the unpacker discards beats only
       until the first marked beat, and accepts it.
     - Bench run ``reset_core``: the first report after the reset is stored.
   * - S4
     - A station entry given to a new AID keeps serving the previous station's matrix as fresh, and a
       report of the previous station still in the engines commits to the entry.
     - medium
     - Changing an entry's AID or clearing ENABLE frees its slot at once, reads return no matrix until a
       new report commits, and any report of that entry in flight is abandoned.
     - Bench run ``sequencer``, rewriting an entry with a matrix and with a report in flight.

These cases were also worked through the plan and showed no fault: 60 lane operations in 15
cycles on four lanes, the evaluation and angle orders, the precoder pipeline against the store
reservation, the change total bound (4,193,280 below 2^24 - 1), a commit during a precoder read, a
reset of ``clk_reg``'s domain alone, the lane, sine table, accumulate loop and precoder read path
against 941 ps at SS, pin counts per edge, an insertion estimate of about 260 to 300 ps, and the
2,400-cycle figure at one to three engines.

Status
======

The runs named here are the sign-off tool's bench runs, which pass on the current RTL in
sign-off run 2 (``make signoff``, runs/closure-run.rst), and the project's own checks.

======== ==================================================================================
Id       Status
======== ==================================================================================
R1       covered: model tests pass, bench runs ``mixed`` and ``workload`` bit-exact
R2       covered: ``workload`` holds 2 x ENGINES low cycles of ``pc_req_ready`` in every
         window of 15, with 1,995 cycles for the four reports
R3       covered: model tests of the directed codes pass, ``mixed`` carries them bit-exact
R4       covered: ``fill_truncate`` passes; the slot manager's assertion never fired
R5       covered: ``reset_core`` and ``reset_reg`` pass
R6       covered by the four-state check (``scripts/xcheck.sh``, passes on the final netlist
         of the closure run) and by sign-off's gate-level runs from three random starts and
         all ones, which pass on the synthesized and the final netlist (sign-off run 2)
R7       covered: ``reset_core`` passes
R8       covered: ``reset_core`` passes
R9       sign-off's grid and ir checks pass on the routed layout (sign-off run 2: 1.87% on
         VDD and 2.04% on VSS against 3%, runs/closure-run.rst)
R10      the frozen core is 130.14 um tall, so the store stands in three-high columns with
         0.096 um between stacked macros (runs/rtl-freeze.rst); the floorplan check passes in
         CI and on the final database, and sign-off's placement, macros and routing checks
         pass with no marker (sign-off run 2, runs/closure-routing.rst)
R11      covered: ``bfm_reuse_tb`` case ``slot_reuse`` passes at two engines in the sign-off
         coverage check and at three in ``make bench-engines3``, and the clock gate checker
         never fired in it or in the twelve runs of ``bfm_tb``. With the bank gate taken from
         the reservation (target or slot pointer one edge early) in a scratch copy of the RTL,
         the case and the checker both fail, and station 7 tone 0 reads station 3's old matrix
         (Dalhousie-BFM bench, section Clock gate test record). With the register clock gates
         also in the RTL, the sign-off mutants check passes with 26 of 30 and 19 of 20; the
         survivors are traced in the same document
S1-S3    covered: ``reset_core`` passes
S4       covered: ``sequencer`` passes
======== ==================================================================================
