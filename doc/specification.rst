=====================================
Dalhousie-BFM Specification
=====================================

Dalhousie-BFM is the beamforming feedback manager of a 4x4 Wi-Fi 6 access point radio.
It sounds up to eleven associated stations, unpacks their compressed beamforming reports,
rebuilds each tone's 4x2 steering matrix and serves those matrices to the transmit precoder.
The block is one flat level, top module ``bfm``, hardened once as an ASAP7 macro and placed
three times in the SoC, one copy per radio.

Every port, register and data format that you can observe is defined in the Interface
specification. This document gives the function, the arithmetic, the clocking and resets,
the internal structure and the floorplan.

Data flow
=========

::

  mac_rx -> unpacker -> report buffer -> extractor -> Givens engines -> store writer -> steering store -> precoder port -> pc_rsp
                                                                              |    ^
                                                                              v    |
                                                                   change monitor  old-matrix reads
  reg port -> register file, station table -> sounding sequencer -> mac_desc
                                             slot manager (slot table, ages, free list)

A station is an entry of the station table. Software writes its AID, its sounding interval,
its matrix lifetime and its change threshold. The sounding sequencer sends NDPA, NDP and
trigger descriptors to the MAC for every station that is due, and the MAC answers with the
stations' compressed beamforming reports on the receive stream. The unpacker checks each
report, writes the words that carry angles into the report buffer, and the extractor cuts
them into one set of angles per tone. The Givens engines rebuild each tone's matrix, the
store writer puts it into a free slot of the steering store, and the change monitor compares
it with the station's previous matrix. When a report's 64th tone is written and the report
has passed every check, the report commits: the station's slot pointer moves to the new slot,
the old slot becomes free and ``pc_upd_valid`` pulses. The precoder reads any tone of any
station's current matrix with a fixed latency.

Units
=====

=========================== ======================= =====================================================
Unit                        Module                  Function
=========================== ======================= =====================================================
Register port               ``bfm_regport``         ``clk_reg`` handshake, crossing to the core, read data
Register file               ``bfm_regs``            control, capability, counters, station table
Sounding sequencer          ``bfm_sequencer``       tick, due stations, descriptors, response timeout
Report unpacker             ``bfm_unpacker``        header and HE MIMO Control checks, buffer writes
Report buffer               ``bfm_report_buffer``   one ``fakeregfile_128x64``, a circular word buffer
Angle extractor             ``bfm_extractor``       tone angles, dispatch to the engines
Givens engine               ``bfm_givens``          sine and cosine lookup, rotation sequence
Sine table                  ``bfm_sine_table``      quarter-wave table of 257 entries
Rotation lane               ``bfm_rotation_lane``   two-product sum, rounding and saturation
Change monitor              ``bfm_change_monitor``  tone distance and 24-bit report total
Store                       ``bfm_store``           write scheduling, bank addressing, read mux
Slot manager                ``bfm_slots``           slot pointers, free slots, ages, commits
Precoder port               ``bfm_precoder``        request pipeline, fixed four-edge response
Wrappers                    ``bfm_sram_256x64``,    macro, integrated clock gate and synchronizers
                            ``bfm_clock_gate``,
                            ``bfm_sync``,
                            ``bfm_reset_sync``
=========================== ======================= =====================================================

The parameter ``ENGINES`` sets the number of Givens engines (1 to 3). It is reported in the
CAPABILITY register. Its value is chosen from the first synthesis, as recorded in the README.

Arithmetic
==========

Angles
------

A tone of a two-column report carries ten angles in this order: phi11, phi21, phi31, psi21,
psi31, psi41, phi22, phi32, psi32, psi42. A one-column tone carries the first six. The
codebooks give these field widths:

======== ============ ============ ========================= =========================
Feedback phi bits     psi bits     bits per two-column tone  bits per one-column tone
======== ============ ============ ========================= =========================
SU       6            4            50                        30
MU       9            7            80                        48
======== ============ ============ ========================= =========================

A field value k decodes as phi = (2k+1) pi / 2^b_phi and psi = (2k+1) pi / 2^(b_psi+2), as in
the 802.11 compressed beamforming feedback. Every such angle is a whole multiple m of pi/512:

* MU: phi m = 2k+1 (1 to 1023), psi m = 2k+1 (1 to 255).
* SU: phi m = 8(2k+1) (8 to 1016), psi m = 8(2k+1) (8 to 248).

The extractor passes m to the engines as a 10-bit unsigned value.

Sine and cosine
---------------

Sine and cosine are 12-bit two's complement numbers with 11 fraction bits (Q1.11). The value
for angle m is the nearest integer to 2048 sin(m pi/512), or 2048 cos(m pi/512), with ties
away from zero, saturated to the range -2048 to +2047. The sine table holds
T[k] = round(2048 sin(k pi/512)) for k = 0 to 256, so T[0] = 0 and T[256] = 2048. With the
quadrant q = m div 256 and the remainder r = m mod 256:

=== ============ ============
q   sine         cosine
=== ============ ============
0   +T[r]        +T[256-r]
1   +T[256-r]    -T[r]
2   -T[r]        -T[256-r]
3   -T[256-r]    +T[r]
=== ============ ============

A result of +2048 is then saturated to +2047, while -2048 stays. For example MU phi code 255
(m = 511) has cosine -T[255] = -2048.

Rounding
--------

A rotation step computes v = x a + y b or v = x a - y b from four 12-bit signed values. The
exact sum has 22 fraction bits. The result is::

  R(v) = sat( sign(v) * floor( (|v| + 1024) / 2048 ) )

where sat() limits to -2048 to +2047. This is round to nearest with ties away from zero,
applied once per step.

Matrix reconstruction
---------------------

The steering matrix is V = D1 G21' G31' G41' D2 G32' G42' I, with I the first two columns of
the 4x4 identity. It is evaluated from right to left on a 4x2 array of complex entries
V(r,c) = I(r,c) + j Q(r,c), with rows r = 1 to 4 and columns c = 1 and 2. Write c_x and s_x
for the cosine and sine of angle x.

A Givens step Gli'(psi) acts on rows i and l of both columns, on the I and the Q parts
separately::

  V(i,c)' = R( c_psi V(i,c) - s_psi V(l,c) )
  V(l,c)' = R( s_psi V(i,c) + c_psi V(l,c) )

A phase step multiplies entry (r,c) by e^(j phi)::

  I' = R( I c_phi - Q s_phi )
  Q' = R( I s_phi + Q c_phi )

Because 1.0 has no Q1.11 code, the first rotation of each unit column sets its entries
directly from the table. The steps are, in order:

1. G42'(psi42): V(2,2) = c_psi42 and V(4,2) = s_psi42 (Q parts 0). Column 1 is unchanged.
2. G32'(psi32) on rows 2 and 3.
3. D2: phase steps with phi22 on row 2 and phi32 on row 3, both columns.
4. G41'(psi41): V(1,1) = c_psi41 and V(4,1) = s_psi41 (Q parts 0). Column 2 takes the
   general Givens step on rows 1 and 4.
5. G31'(psi31) on rows 1 and 3.
6. G21'(psi21) on rows 1 and 2.
7. D1: phase steps with phi11 on row 1, phi21 on row 2 and phi31 on row 3, both columns.
   Row 4 is unchanged.

The general steps apply to every entry they name, zeros included, and a step on zeros gives
zeros exactly. For a one-column report, steps 1 to 3 are skipped, column 2 stays zero and
steps 4 to 7 use the six angles of the tone. A two-column tone therefore takes 60 lane
operations: eight for each of the five Givens steps and twenty for the two phase steps, where
a direct table entry also occupies its lane slot.

Stored word
-----------

A tone's matrix is one 192-bit word of eight entries. Entry e = 4(c-1) + (r-1) lies in bits
24e+23 to 24e, with I in the low 12 bits and Q in the high 12 bits. The word is split over the
three macros of a bank: macro slice s holds bits 64s+63 to 64s.

Change distance
---------------

The distance of a tone is the sum, over the sixteen 12-bit components (I and Q of eight
entries), of the absolute difference between the new value and the value in the station's
current matrix. It fits in 17 bits. A station without a current matrix compares against
zeros. The change total of a report is the sum of its 64 tone distances in a 24-bit register
that saturates at 16,777,215. At most 64 x 16 x 4095 = 4,193,280 can be reached within one
report, so the saturation is never exercised.

Reports
=======

A report starts with a receive header beat marked by ``mac_rx_tuser``, followed by the frame
body from the HE MIMO Control field on. Its layout and checks are in the Interface
specification. A report is accepted once its header and its HE MIMO Control field pass the
checks. It is then carried through to its 64th tone, whatever happens on the stream, and it
commits only if its body also ended where its length said and its station entry was not
invalidated meanwhile. A report that does not commit is abandoned: its slot returns to the free
list and the station keeps its previous matrix. A report that fails at its header is dropped
without using any resource.

Body words of an accepted report are written to the report buffer up to the last word that
carries angle bits. Later words (the MU delta SNR) are read and discarded. If the body ends
early, the unpacker writes zero words in place of the missing ones, so every accepted report
puts the same number of words into the buffer:

========================= ============ ============= =============
Report                    body bytes   angle words   beats
========================= ============ ============= =============
SU, one column            246          31            32
SU, two columns           407          51            52
MU, one column            422          49            54
MU, two columns           711          81            90
========================= ============ ============= =============

The angle words count from body byte 0 to the last angle byte (5 bytes of HE MIMO Control,
Nc bytes of average SNR, then the angles). Beats include the header beat.

Slots
=====

The steering store holds twelve slots of 64 tones. Slot s (0 to 11) lies in bank s div 4, at
macro rows 64(s mod 4) to 64(s mod 4) + 63, tone t at row 64(s mod 4) + t. Each station
entry points at most at one slot, its current matrix. A slot that no station points at and no
report is writing is free.

A report takes the lowest-numbered free slot at its first write, and all 64 tones go to that
slot. Tones are written strictly in the order in which the extractor dispatched them, across
all engines. A report's first write waits until the previous report has committed or been
abandoned. Eleven stations hold at most eleven slots, so a free slot always exists at that
point, and a new report never overwrites a matrix in use.

The change monitor reads each tone's old value from the station's current slot just before the
tone is written, so two reports for one station back to back compare the second against the
first.

At commit the station's pointer moves to the new slot, its old slot becomes free, the new
slot's age restarts at 0, ``pc_upd_valid`` pulses for one cycle with the station on
``pc_upd_station``, and the report's change total is recorded in the station's status. If the
station held a matrix before the commit and the change total exceeds the station's threshold,
the station becomes due at the edge after ``pc_upd_valid`` rises, too late for a round that
starts at that edge or earlier.

Each slot's age counts ticks since its commit and saturates at 65,535. A station's matrix is
stale when the age of its slot is equal to or greater than the station's lifetime.

A write to an enabled station's configuration that changes its AID or clears its ENABLE bit
invalidates the entry. It frees the station's slot at once, so reads of that station return no
matrix until a new report commits. Any accepted report of that station that has not committed
is abandoned. If such a write and a commit of the same station fall in the same cycle, the
write wins.

Throughput
==========

Each engine rebuilds a two-column tone with four rotation lanes (eight 12x12 multipliers).
Each lane has three stages: partial products, sum and rounding, saturation and write-back.
Four tones (contexts) are interleaved step by step, so a step's results are back before the
same tone's next step issues. A two-column tone issues in 15 cycles. The contexts of one engine
start 15 cycles apart and the engines are offset from each other, so every engine retires one
tone every 15 cycles, evenly spaced. A one-column tone takes the same time.

Each retired tone takes two store cycles, one to read the old matrix and one to write the new
one. In any window of 15 cycles the update path takes at most 2 x ENGINES store cycles, and
``pc_req_ready`` is low in exactly those cycles (besides reset). At two engines this is 4 low
cycles in 15.

At two engines, four back-to-back 64-tone two-column MU reports take 256 x 15 / 2 = 1,920
engine cycles. About 10 cycles pass from the first beat to the first tone, and about 60 from
the last tone's dispatch to the fourth commit, about 2,000 cycles against the limit of 2,400.
The limit scales with the engine count (2,400 x 2 / ENGINES). The report buffer frees words as
the extractor reads them, so the next report streams in behind the current one and
``mac_rx_tready`` falls only while the buffer is full.

Sounding
========

A tick comes every TICK.PERIOD + 1 core cycles (1,062 by default, about 1 us), from a cycle
count that restarts at each tick. A TICK write leaves that count running, and the Interface
specification, section Registers, gives when the next tick then comes. Each enabled station
has a countdown in ticks. A station is due when it is enabled, its countdown is 0 and it is not
awaiting a report. Enabling a station (ENABLE from 0 to 1) makes it due. A new AID on an
enabled entry leaves its countdown running. Each tick decrements every non-zero countdown of
an enabled station.

While CONTROL.SOUND_EN is 1 and the sequencer is idle, the set of due stations starts a round.
Each of them has its countdown reloaded with its interval. The sequencer sends an NDPA
descriptor, an NDP descriptor and a trigger descriptor, with the round's dialog token. When
the trigger's last word is accepted, every station of the round whose entry was not
invalidated since the round started is awaiting a report, and the response timer starts at
TIMEOUT ticks. A station stops awaiting when a report of it commits or is abandoned, when its
entry is invalidated, or when the round's timer runs out. The round ends when no station of it
is awaiting or when the timer runs out, and each station still awaiting then counts one
timeout.
The dialog token increments by one, modulo 64, at the start of every round.

Reports are accepted from any enabled station whether or not it is awaiting one, and the
dialog token of a report is not checked.

Clocks, resets and modes
========================

======== ============================== ============ ==============================================
Clock    Port                           Period       Use
======== ============================== ============ ==============================================
clk_core ``clk_core``, southwest corner 941 ps       everything except the register port front end
clk_reg  ``clk_reg``, south edge        4.0 ns       register port handshake
======== ============================== ============ ==============================================

The core clock period is the longest that meets 1.0625 GHz, taken at the SS corner (0.63 V,
100 C). ``clk_reg`` is asynchronous to ``clk_core``. Two modes are signed off. In func,
``scan_en`` and ``test_mode`` are 0. In shift both are 1 and both clocks run at 10 ns.

Other clock periods are supported only while three ``clk_core`` periods plus 941 ps fit in one
``clk_reg`` period, which allows a core period of up to 1,019 ps against the 4.0 ns register
clock. A ``clk_reg`` reset during an access clears the held address, data and write flag one
``clk_reg`` cycle after the request rises, while the core can perform the access as late as
three ``clk_core`` cycles after the request arrives, and the request wire is bounded to 941 ps.

Each domain has its own reset pin, ``rst_core_n`` and ``rst_reg_n``, active low and
asynchronous. Assertion and release both pass through a two-flop synchronizer in the domain,
so a domain enters and leaves reset on its own clock edges. The clock must run while the pin is
low, for at least four cycles of that clock. At power-up hold both pins low together for at
least eight ``clk_reg`` cycles. All registers take the synchronized reset synchronously,
because the kit's scan flops have no asynchronous reset. In test_mode the synchronized reset
follows the pin directly, so the tester controls it.

Every ready, valid and acknowledge output is the AND of its register and the inverted
synchronized reset. It falls at the edge where the synchronized reset rises, one cycle before
the logic behind it clears, so no port completes a transfer while its logic is in reset. Clock
gates are forced open while their domain's synchronized reset is asserted, so that gated
registers see the reset.

A reset of ``clk_reg``'s domain alone returns the register port handshake to idle and leaves
the station table, counters and stored matrices intact. A reset of ``clk_core``'s domain alone
clears all core state, with two exceptions that keep the register handshake whole:

* The read-data hold register has no reset, so a read acknowledged before a core reset still
  returns its data.
* The core's acknowledge level clears in reset only while the synchronized request is low. An
  access that the core performed and acknowledged is therefore never performed again after a
  core reset, and an access that it had not performed is held and performed after the reset.

After a core reset the unpacker discards receive beats until the next beat with
``mac_rx_tuser`` high, which it takes as a new report header. A descriptor cut short by a core
reset is followed by a descriptor with ``mac_desc_first`` high, so the MAC can drop the
incomplete one.

Test and clock gating
---------------------

Full scan uses eight chains, seven on ``clk_core`` and one on ``clk_reg``, stitched by
location after placement. No chain mixes clocks, and none ends on a synchronizer's first
stage. Each engine, the extractor and the change monitor have a clock gate, with its test
enable from ``scan_en``, that is open while work is queued or the domain is in reset.

Register groups that load seldom have gates of their own, so that their clock runs only on
the edges where they can change. Their enables are the groups' own load conditions or a
superset of them, so every register takes exactly the values that it would take on the
ungated clock.

============================== ================ ===================================================
Gate                           Flops            Open on
============================== ================ ===================================================
Store result buffer (each)     202              the store taking its engine's result
Store write word               192              the write edge of a tone (``stage3_valid``)
Station table                  1,034            a register access being performed, a commit, or
                                                reset (the address and data, which cross from
                                                ``clk_reg``, stay out of the enable)
Slot ages                      176              a tick, or an edge where the oldest report can be
                                                decided (``total_valid`` or a waiting total)
============================== ================ ===================================================

The SRAM macros' clocks are gated too, because a macro's clock pin draws the same energy on
every edge whether or not the macro is enabled (1.345 pJ for a store macro, 2.86 mW at the core
clock). Each store bank has one gate that feeds its three macros, and the report buffer has
one gate for its write clock and one for its read clock. All five are ``bfm_clock_gate``
instances with the test enable from ``scan_en``, and all are open while the core domain is in
reset.

============================== ========================================================== ==================================
Gate                           Enable                                                     Registers behind the enable
============================== ========================================================== ==================================
``u_store.g_bank[b]``          the bank's chip enable: update path bank select or         ``bank_enable[b]`` in the store,
                               precoder bank select                                       ``found_bank[b]`` in the precoder
``u_report_buffer`` write      unpacker in the start, body or pad state                   unpacker ``state``
``u_report_buffer`` read       extractor holds at least one report                        extractor ``record_count``
============================== ========================================================== ==================================

A store gate's enable is the chip enable that its macros sample at the same edge, so the gate
opens on exactly the edges where the bank is accessed, whichever path asked. It is never taken
from the store's three-edge reservation (``pc_block``). The bank of a report's first write, and
of the first old-matrix read after a commit, is known only once that commit has happened, and
the commit can fall inside the reservation window (design review finding R11). The precoder
registers its one-hot bank select at edge 1, beside ``rd_valid``, so that every enable is at
most one gate from a register. The report buffer's write and read enables are decoded from
several registers, so its two gates open on a registered superset of each enable instead. A gate whose enable is high on an edge where its macro is
not enabled costs only that edge's clock energy.

An enable must meet the gate's setup at the gate's own clock pin, which sees the edge one gate
delay earlier than the macros. With every enable at most one gate from a register this leaves
most of the cycle. In shift mode ``scan_en`` opens every gate. In capture the gates follow
their enables, so the macros see the same clocks as in functional mode. The ports and every
latency behave exactly as without the gates.

Internal structure
==================

This section fixes the interfaces between the units. A valid/ready pair transfers at a rising
edge where both are high. Edge numbers count rising edges of ``clk_core``.

Register crossing
-----------------

``bfm_regport`` captures an access into hold registers and raises the level ``cross_req``.
``cross_write``, ``cross_addr`` and ``cross_wdata`` are stable from one ``clk_reg`` cycle
before ``cross_req`` rises until it falls. ``bfm_regs`` synchronizes ``cross_req`` with two
flops that have no reset, performs the access in one cycle when the synchronized request is
high and ``cross_ack`` is low, loads the read-data hold register ``cross_rdata`` in that same
cycle and raises ``cross_ack``. It drops ``cross_ack`` when the synchronized request is low.

``bfm_regport`` runs three states. Idle: on ``reg_req`` with the synchronized acknowledge low,
capture the access and raise ``cross_req``. Wait: on the synchronized acknowledge, capture
``cross_rdata`` into ``reg_rdata``, drop ``cross_req`` and raise ``reg_ack``. Done: once
``reg_req`` and the synchronized acknowledge are both low, drop ``reg_ack`` and return to idle.
The request falls as soon as the acknowledge arrives, whatever ``reg_req`` does, so the window
in which a core reset meets an acknowledged request is short, and the acknowledge rule above
covers it.

Unpacker, buffer and extractor
------------------------------

The unpacker owns the buffer's write pointer ``buf_wr_ptr`` and the extractor its read pointer
``buf_rd_ptr``. Both are 8-bit counts of words, the address is the low seven bits, and the
buffer is full when they differ by 128. A word written at edge n is counted in
``buf_wr_ptr`` from edge n, and the extractor may read it from edge n+1. The extractor counts
a word in ``buf_rd_ptr`` once it has captured its data. The buffer's read data is valid in the
cycle after the read edge.

For each accepted report the unpacker presents ``start_valid`` with the station index and the
report's feedback type and column count, and writes none of that report's words before the
start is taken. The start goes to the extractor and the slot manager together, and is taken
when both are ready. After the report's last buffer word (padding included) and the end of its
beats, the unpacker pulses ``end_valid`` with ``end_ok`` high if the body met every check.
Starts and ends come in report order.

Extractor and engines
---------------------

The extractor dispatches tones strictly in turn: the n-th tone since reset goes to engine
n mod ENGINES, on that engine's ``tone_valid``, with a shared ``tone_angles``,
``tone_two_col`` and ``tone_tag``. The tag is {station, tone}, with the tone index in the low
six bits. ``tone_angles`` holds ten 10-bit values m in the order of the angle list, phi11 in
bits 9 to 0; the last four are 0 for a one-column tone.

Each engine returns its results in the order it took them, holding ``out_valid`` with the
192-bit stored word and the tag until the store takes it. A finished tone keeps its context
until it is taken.

Store, change monitor and slot manager
--------------------------------------

The store takes results in turn from engine 0, 1 and so on, which restores the dispatch order.
For each tone it reads the old word from the station's current slot (``cur_station`` in,
``cur_slot`` and ``cur_valid`` out of the slot manager, combinationally) and then writes the
new word to the report's target slot. For a report's first tone it waits for ``start_ok``
(no report is waiting to commit) and ``alloc_ok``, pulses ``alloc_take`` and keeps
``alloc_slot`` as the target for all 64 tones. ``written_valid`` and ``written_slot`` pulse at
each write edge. After both store cycles of a tone the store pulses ``cmp_valid`` with the new
word, the old word, ``cmp_old_valid`` and the tag.

The store decides its use of the macros three edges ahead. If the update path uses any bank at
edge n, ``pc_block`` (a register) is high in the cycle that ends at edge n-2, and the
precoder accepts no request in that cycle.

The change monitor starts a new total at tone 0 and adds tone distances in pairs (tones 2k and
2k+1) in one cycle, with no partial sums. It pulses ``total_valid`` in the cycle after tone
63's pair is added, with the total and whether the station held a matrix at tone 0.

The slot manager keeps the reports in flight in order. On ``total_valid`` the oldest report
commits if its end has come with ``end_ok`` high and its station was not invalidated, and is
abandoned otherwise. If its end has not come yet, the decision waits for it. ``start_ok`` is
low from ``alloc_take`` until that decision. Every commit or abandonment pulses
``done_valid`` with the station. A commit pulses ``commit_valid`` with the station and total,
and ``retrigger_valid`` when the threshold is exceeded.

Precoder pipeline
-----------------

======== ===================================================================
Edge     Stage
======== ===================================================================
0        port register: station and tone, when ``pc_req_valid`` and ``pc_req_ready``
1        lookup register: slot, matrix present, stale flag, tone
2        macro read in the slot's bank (``rd_valid``, ``rd_bank``, ``rd_slot``, ``rd_tone`` from stage 1)
3        slice mux register in the store (``rd_data``)
4        output register at the east edge: ``pc_rsp_*``
======== ===================================================================

A request for a station without a matrix reads no macro, and returns zeros.

Memories
========

============== ====================== ======= =====================================================
Memory         Macro                  Count   Organisation
============== ====================== ======= =====================================================
Report buffer  ``fakeregfile_128x64`` 1       128 words of 64 bits, one write and one read port
Steering store ``fakeram_256x64``     9       three banks of three macros, a bank word is one tone
============== ====================== ======= =====================================================

Each macro sits behind a wrapper. The store macros are single-ported with a 218 ps read and
50 ps setup and hold at every corner (abstract views, so figures that rest on them are
estimates). The report buffer's write and read clocks both take ``clk_core``, each through its
own gate. The design never reads and writes one buffer address in the same cycle.

Floorplan
=========

The outline is a rectangle of 3:2 width to height at 53% starting utilization (standard cells
and macros over the core area). It is fixed at RTL freeze from the measured synthesis area.
The MAC interfaces are on the north edge (descriptors in the west half, the receive stream in
the centre), the precoder port on the east edge, and the register port, ``clk_reg`` and
``rst_reg_n`` on the south edge. ``clk_core`` enters at the southwest corner, where the SoC's
clock spine ends. Signals route on M1 to M7, and power uses M8 and M9.

::

   north: mac_desc (west half)             mac_rx (centre)
   +---------------------------------------------------------------+
   | sequencer     unpacker  [report buffer]   store macros         |
   |               extractor                   in columns with      |
   |          Givens engines   change monitor  channels between     | east:
   |                           store writer    them                 | pc_*
   | register file, station table, slot manager                     |
   +---------------------------------------------------------------+
   clk_core (southwest)   south: reg_*, clk_reg, rst_reg_n

The store sits on the east side. Three stacked store macros need about 130 um of core height
with their halos, so three-high bit-slice columns fit only a core at least that tall. For a
shorter core no column is more than two macros high, and the store macros stand in mirrored
pairs that share one channel. The derivation from the measured area and the chosen arrangement
are in the Floorplan document. Macro pins are on one vertical edge (M4), facing channels of at
least 15 um that hold each slice's address and write-data registers and its read mux. The
report buffer sits at the north under the ``mac_rx_*`` pins, and the engines fill the middle
between the extractor and the store.

The cells' M1 and M2 rails and the macros' horizontal M4 supply stripes run parallel to M8, so
they connect by via stacks to every M9 strap that crosses them, and M8 only joins the M9
straps. Every store column has at least one VDD and one VSS M9 strap over it, and the block's
power pins are the M9 straps. The strap width and pitch follow from the 3% static drop limit
at the typical corner with 4 mW for each SRAM macro.

The clock tree is built from a placed trunk toward the store, with clock wires estimated on
M5 and above. SRAM clock pins are balanced with the registers rather than on a tree of their
own. Insertion delay must stay at or under 350 ps and skew at or under 80 ps, SRAM clock pins
included.
