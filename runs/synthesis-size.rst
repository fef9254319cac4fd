=================================
First synthesis and engine count
=================================

The block was synthesized with ``make synth`` (Yosys, flat, ASAP7 SS libraries, LVT mapping,
flops mapped to DFFHQN so that they can be swapped for scan flops). The cell count leaves out
buffers and ties, as the sign-off size check does.

The first synthesis used a stand-in for the angle extractor, which was not written yet. It
gave 48,785 logic cells (7,085 flops) and 8,591 buffers at ENGINES = 2. With the whole RTL the
count was then taken at each engine count, on the same script:

======== ============ ======= ========= ==========
ENGINES  logic cells  flops   buffers   cell area
======== ============ ======= ========= ==========
1        34,303       5,357   5,969     not kept
2        48,594       7,238   9,005     7,214 um2
3        62,378       9,119   11,855    not kept
======== ============ ======= ========= ==========

One engine adds about 14,000 cells. Two engines come nearest the planned 50,000 cells, so
``ENGINES`` stays at 2, the default of the top level. The sign-off limit of 100,000 cells and
the size check's bar of 1.5 times the plan are far from every count above. No logic was
added or removed to reach a size.

The two-engine count is from the RTL after the engine's constant-index writes (see the
record of the mutant runs). The counts at one and three engines were taken just before that
change, which leaves the logic the same.
