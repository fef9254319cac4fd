================================
Dalhousie-BFM Interface
================================

This document defines everything that you can observe at the ports of ``bfm``: the pins,
the data formats, the registers and the outcome wherever two requests can meet on one
address or resource. It is written so that a testbench can be built from it alone. The
function behind the ports is in the Specification.

Conventions
===========

``clk_core`` edges are numbered in order. A valid/ready transfer happens at a rising edge
where both are high just before the edge. A port that is said to change at edge n changes
just after that edge and holds until the next change. Multi-bit values are little-endian:
bit 0 is the least significant, and byte j of a 64-bit word is bits 8j+7 to 8j.

Ports
=====

=================== ===== ====== ========== ===================================================
Port                Dir   Width  Clock      Function
=================== ===== ====== ========== ===================================================
clk_core            in    1      ..         core clock, 941 ps, at the southwest corner
rst_core_n          in    1      async      core domain reset, active low
clk_reg             in    1      ..         register port clock, 4.0 ns, asynchronous
rst_reg_n           in    1      async      register domain reset, active low
mac_rx_tdata        in    64     clk_core   receive stream data
mac_rx_tkeep        in    8      clk_core   receive stream byte enables
mac_rx_tlast        in    1      clk_core   last beat of a frame
mac_rx_tuser        in    1      clk_core   beat is a receive header (first beat of a report)
mac_rx_tvalid       in    1      clk_core   receive beat valid
mac_rx_tready       out   1      clk_core   receive beat accepted
mac_desc_data       out   64     clk_core   descriptor word
mac_desc_first      out   1      clk_core   word is a descriptor header
mac_desc_last       out   1      clk_core   last word of a descriptor
mac_desc_valid      out   1      clk_core   descriptor word valid
mac_desc_ready      in    1      clk_core   descriptor word accepted
pc_req_valid        in    1      clk_core   precoder read request
pc_req_ready        out   1      clk_core   request accepted
pc_req_station      in    4      clk_core   station entry 0 to 10
pc_req_tone         in    6      clk_core   tone 0 to 63
pc_rsp_valid        out   1      clk_core   response valid, exactly four edges after acceptance
pc_rsp_data         out   192    clk_core   the tone's stored word
pc_rsp_stale        out   1      clk_core   the matrix is older than the station's lifetime, or absent
pc_rsp_slot         out   4      clk_core   slot that answered, 15 for no matrix
pc_upd_valid        out   1      clk_core   one-cycle pulse: a station's new matrix is current
pc_upd_station      out   4      clk_core   station of that matrix
reg_req             in    1      clk_reg    access request, level
reg_write           in    1      clk_reg    1 for a write
reg_addr            in    8      clk_reg    word address
reg_wdata           in    32     clk_reg    write data
reg_ack             out   1      clk_reg    access done, level
reg_rdata           out   32     clk_reg    read data, valid while reg_ack is high after a read
scan_en             in    1      both       scan shift enable, 0 in func mode
test_mode           in    1      both       test mode, 0 in func mode
scan_in             in    8      both       scan chain inputs
scan_out            out   8      both       scan chain outputs
=================== ===== ====== ========== ===================================================

Every ready, valid and acknowledge output is low while its domain's synchronized reset is
asserted.

Receive stream
==============

``mac_rx_*`` is an AXI4-Stream of 64-bit beats. A report is one frame: a receive header beat
with ``mac_rx_tuser`` high, then the frame body beats, the last with ``mac_rx_tlast`` high.
``mac_rx_tuser`` is low on body beats.

Receive header beat
-------------------

========== =========================================================
Bits       Field
========== =========================================================
10:0       AID of the sender
15:11      reserved, ignored
27:16      body length in bytes
63:28      reserved, ignored
========== =========================================================

``mac_rx_tkeep`` is ignored on the header beat.

Body
----

Body byte b is byte b mod 8 of body beat b div 8 (the first body beat is beat 0). The body
starts with the 40-bit HE MIMO Control field in bytes 0 to 4, then one average SNR byte per
column, then the angles, then for MU the delta SNR (4 bits for each column of each tone). The
angles are a bit stream, least significant bit first: angle bit i is bit i mod 8 of body byte
5 + Nc + i div 8. Each tone takes the fields in the order phi11, phi21, phi31, psi21, psi31,
psi41, phi22, phi32, psi32, psi42 (the first six for one column), each field least
significant bit first, and the tones follow one another without padding, tone 0 first.

HE MIMO Control field (bits of bytes 0 to 4):

========== ============================== =======================
Bits       Field                          Required value
========== ============================== =======================
2:0        Nc index                       0 (one column) or 1 (two)
5:3        Nr index                       3 (four rows)
7:6        bandwidth                      2 (80 MHz)
8          grouping                       1 (Ng = 16)
9          codebook information           1
11:10      feedback type                  0 (SU) or 1 (MU)
14:12      remaining feedback segments    0
15         first feedback segment         1
22:16      RU start index                 0
29:23      RU end index                   36
35:30      sounding dialog token number   any
39:36      reserved                       any
========== ============================== =======================

Checks
------

At the header the report is dropped when any of these holds: no enabled station entry has
the AID (the lowest matching entry is taken when several do), the header beat has
``mac_rx_tlast`` high, the first body beat has ``mac_rx_tuser`` high, the HE MIMO Control field
is not as required, or the body length is not the one the field implies (246, 407, 422 or
711 bytes, see the Specification, section Reports). A dropped report counts in DROPPED, and
its remaining beats are accepted and discarded up to ``mac_rx_tlast`` or to the next beat with
``mac_rx_tuser`` high, which starts a new report.

An accepted report is abandoned (counted in ABANDONED) when its body does not end exactly on
the beat that holds its last byte, when ``mac_rx_tkeep`` is not 0xFF on a body beat before
that or not the low (length mod 8) bytes, or 0xFF for a whole word, on it, or when its station
entry is invalidated before it commits. A beat with ``mac_rx_tuser`` high before the expected
end cuts the report short. A report that runs past its expected end is discarded up to
``mac_rx_tlast`` or the next header beat.

``mac_rx_tready`` is low while the report buffer is full, while the unpacker waits for the
start of an accepted report to be taken, and while it writes zero words in place of a body
that ended early.

Descriptors
===========

The sequencer sends three descriptors per sounding round: an NDPA, an NDP and a BFRP trigger.
Each is a header word followed by zero or more station words, with ``mac_desc_first`` high on
the header and ``mac_desc_last`` high on the last word. A one-word descriptor has both high.
``mac_desc_valid`` holds a word until ``mac_desc_ready`` takes it. Words carry no other gaps,
within a descriptor or between the three descriptors of a round.

Header word:

========== ========================================================
Bits       Field
========== ========================================================
3:0        type: 1 NDPA, 2 NDP, 3 trigger
11:8       word count, the header included (1 to 12)
21:16      sounding dialog token
34:24      station mask, bit i for station entry i of the round
63:35      0
others     0
========== ========================================================

Station word, one for each station of the round in ascending entry order, in the NDPA and in
the trigger (the NDP has none):

========== ========================================================
Bits       Field
========== ========================================================
10:0       AID
11         0
12         feedback type: 0 SU, 1 MU (station's MU bit)
13         Nc index: 0 one column, 1 two columns (station's TWO_COLUMNS bit)
14         1 (Ng = 16)
15         1 (codebook information)
17:16      2 (80 MHz)
23:18      0
27:24      station entry index
63:28      0
========== ========================================================

Precoder port
=============

A request is accepted at an edge where ``pc_req_valid`` and ``pc_req_ready`` are both high.
The response for a request accepted at edge n is driven from edge n+4 to edge n+5:
``pc_rsp_valid`` high, with ``pc_rsp_data``, ``pc_rsp_stale`` and ``pc_rsp_slot``. Responses
come in request order, one per request.

================================ ============================================================
Case                             Response
================================ ============================================================
station holds a matrix           the tone's word from the station's slot, its slot number,
                                 stale when the slot's age is equal to or over the lifetime
station holds no matrix, or      data 0, slot 15, stale 1
station index 11 to 15
================================ ============================================================

The stale flag reflects the slot's age at edge n+1. ``pc_req_ready`` is low in the cycles that
the update path has reserved for the store, at most 2 x ENGINES cycles in any window of 15
cycles, and during core reset. It is high in every other cycle. It does not depend on
``pc_req_valid``.

``pc_upd_valid`` is high for one cycle, at the edge after a report commits, with the station
on ``pc_upd_station``. A request accepted at or after the edge where ``pc_upd_valid`` rises
returns the new matrix. A request accepted at an earlier edge returns the old matrix and the old
slot number, complete, because the old slot is not written again before that read.

Register port
=============

The requester raises ``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata`` stable and
holds them until ``reg_ack`` rises. The block raises ``reg_ack`` once the core has performed
the access, with ``reg_rdata`` valid for a read. The requester then drops ``reg_req`` and the
block drops ``reg_ack``. The requester may raise the next request once ``reg_ack`` is low.
An access takes about eight ``clk_reg`` cycles from ``reg_req`` to ``reg_ack``.

Registers
---------

Addresses are word addresses. Unlisted addresses read 0 and ignore writes. Read-only
registers ignore writes. Reset values apply after a core reset.

======== ============== ===== =================================================================
Address  Name           Type  Fields
======== ============== ===== =================================================================
0x00     CAPABILITY     RO    [1:0] ENGINES, [7:4] 11 (station entries), [15:8] 12 (slots)
0x01     CONTROL        RW    [0] SOUND_EN, reset 0
0x02     TICK           RW    [15:0] PERIOD, core cycles per tick minus one, reset 1061.
                              After a write the next tick comes when the running count
                              reaches the new PERIOD, or at the next edge if the count
                              has already passed it
0x03     TIMEOUT        RW    [15:0] response timeout in ticks, reset 100. A value of 0
                              ends the round at the edge after the trigger's last word is
                              accepted
0x04     STATUS         RO    [0] sequencer in a round, [1] unpacker inside a report,
                              [13:8] dialog token of the last round (0 after reset). Bit 1
                              rises at the edge where the unpacker takes a header beat
                              with ``mac_rx_tlast`` low, and falls at the edge where it
                              takes the report's last beat or writes its last zero word,
                              or where it drops the report at its first body beat
0x05     LAST_REPORT    RO    [23:0] change total of the last commit, [27:24] its station
0x08     REPORTS        RO    [15:0] committed reports, wrapping
0x09     DROPPED        RO    [15:0] reports dropped at the header or first body beat,
                              wrapping
0x0A     ABANDONED      RO    [15:0] accepted reports that did not commit, wrapping
0x0B     TIMEOUTS       RO    [15:0] stations that timed out, wrapping
0x0C     ROUNDS         RO    [15:0] sounding rounds started, wrapping
0x10+4i  STA_CFG        RW    [10:0] AID, [12] ENABLE, [13] MU, [14] TWO_COLUMNS, reset 0
0x11+4i  STA_TIMING     RW    [15:0] INTERVAL in ticks, [31:16] LIFETIME in ticks, reset 0
0x12+4i  STA_THRESHOLD  RW    [23:0] change threshold, reset 0xFFFFFF
0x13+4i  STA_STATUS     RO    [23:0] change total of the last commit, [27:24] slot (15 for
                              none), [28] matrix present, [29] stale, [30] awaiting a report
======== ============== ===== =================================================================

Station entries are i = 0 to 10, so the station table spans 0x10 to 0x3B. Unused bits of a
RW register read 0. Reading STA_STATUS of a station without a matrix gives slot 15 and stale 1.

Outcomes where requests meet
============================

=============================================== ================================================
Case                                            Outcome
=============================================== ================================================
precoder request and update-path store cycle    the update path reserves the cycle three edges
                                                ahead and ``pc_req_ready`` is low in it, so the
                                                request waits; no request is lost or reordered
commit during a precoder read of the old slot   the read returns the whole old matrix and the
                                                old slot number (see Precoder port)
two reports for one station back to back        both commit in order; the second is compared
                                                with the first and ends current
register write to STA_CFG in the cycle a        the write wins: the entry takes the new value,
report of that entry commits                    and if the AID changed or ENABLE cleared the
                                                station ends with no matrix
report header and a STA_CFG write               the AID is looked up in the table as it stands
                                                when the unpacker takes the header beat, at
                                                the edge after its transfer or later behind
                                                the end of the previous report (after its
                                                zero words if it ended early or was cut
                                                short)
STA_CFG write that changes AID or clears ENABLE the entry's matrix is dropped at once. From the
                                                AID lookup of a report up to its first body
                                                beat, the write removes the entry from the
                                                report's matches, and the report goes to the
                                                lowest entry left or, with none left, is
                                                dropped. A later write before the commit
                                                abandons the report
register write to STA_TIMING or STA_THRESHOLD   the new value applies from the next edge; a
                                                running countdown is not changed
register read of STA_STATUS, LAST_REPORT or a   returns the value before that edge's update;
counter in the cycle it is updated              the order is otherwise free
report from a station that is not awaiting one  accepted like any other
core reset during a register access             acknowledged before the reset: not repeated,
                                                read data still returned; not yet performed:
                                                performed after the reset
register domain reset during an access          the handshake returns to idle and ``reg_ack``
                                                stays low; the core may or may not perform the
                                                access
core reset during a report                      the report is lost; beats are discarded up to
                                                the next header beat
core reset during a descriptor                  the descriptor is cut short; the next word that
                                                the MAC sees is a header with ``mac_desc_first``
core reset with precoder requests in flight     responses not yet driven are lost
=============================================== ================================================

First access after a reset
--------------------------

A transfer offered in the first cycle after a domain's synchronized reset is released is
accepted as usual: ``mac_rx_tready``, ``pc_req_ready`` and the register handshake are
available in that cycle, and after a core reset the station table is empty, so a report beat
is discarded until a header beat arrives and a precoder request returns no matrix.
