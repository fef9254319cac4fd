==============================================
Mutant runs lost the engines' context writes
==============================================

The first ``signoff run signoff/bfm.toml --only coverage,mutants`` stopped before drawing a
mutant, because the bench failed on the RTL as Yosys reads it with no mutant on::

  ERROR mutants  0 of 1 items passed, 179 s
    error run: with no mutant on, run test=workload of bfm_tb does not pass on the RTL as
    Yosys reads it: BENCH FAIL: 20 errors, after: ERROR at 20412.643 ns, cycle 21692:
    receive beat 167 not taken in 20000 cycles, stream abandoned

The same bench passed on the RTL in Verilator, with the tool's own clock gate model and from
random starts (``--x-initial unique``).

Diagnosis
=========

The tool's Yosys script (``read_slang``, ``proc``, ``flatten``, ``opt``) was repeated by hand
and the flattened netlist simulated under both simulators with probes on the engine. Icarus
ran the workload correctly. Verilator did not: engine 0 accepted tone 1 into context 1, but
``context_tag`` stayed zero, and the store then saw tag 0 (a report's first tone) on engine 1
and waited for a slot that it already held. Replacing the clock gate by a plain wire changed
nothing, so the clock gate was not the cause.

Yosys writes a part-select assignment at a variable offset, such as
``context_tag[10*quarter +: 10] <= in_tag``, as a mask and a shifted copy of the source, and
the shifted copy as a read at a negative offset::

  assign _00355_ = _10626_[$signed(_00354_) +: 40];   // _00354_ = -10*quarter

Icarus returns the bits that lie inside the source. Verilator returns zero for the whole
select, so every context write except context 0's was lost. All 22 such reads in the netlist
came from ``bfm_givens``: the context inputs, the result order, the busy flags and the matrix
write-back.

Fix
===

The engine writes those registers in loops over constant indices, which gives the same logic
without a variable offset. The flattened netlist then has no negative-offset select, and its
Verilator simulation passes the workload, mixed, fill_truncate, precoder, sequencer and
reset_core runs from a random start.

=========================== ================== ==================
Check                       Before             After
=========================== ================== ==================
bench on the Yosys reading  9 of 10 runs fail  all pass
negative-offset selects     22                 0
=========================== ================== ==================
