Run 001: trial synthesis and the choice of ENTRIES
==================================================

The RTL of commit c963917 was synthesized twice, once as committed
(ENTRIES = 10) and once with the top-level default changed to 12 in a
run-time copy of rtl/dpr.sv under build/. Both runs used the
project flow (``make synth``) at 909 ps, with the kit update's banned cells
and DFFHQx4 in the don't-use list. The counts are those of
``flow/report_synth.tcl``.

The two results are listed below.

============  =======  ======  ================  ===========  =========
ENTRIES       Cells    Flops   Cell area (um2)   SLVT share   Banned
============  =======  ======  ================  ===========  =========
12            76,181   19,315  11,252.7          12.0%        0
10            68,497   17,769  10,097.4          17.9%        0
============  =======  ======  ================  ===========  =========

The cell counts leave out the ten macros and include about 7,000 inverters that
follow the flops' inverted outputs. Both sizes lie above the planned
52,000 cells, which the specification gives as an estimate. ENTRIES = 10
comes nearest, so it is the default from commit c963917 on. The
header-stack limit follows at 80 bytes.

Most of the difference is in the header path. The slot crossbar, the
compaction network and the stack buffer scale with the entry count, while
the payload queue, the beat assembler and the recirculation stages do not.

Not checked in this run: timing (the synthesis report gives no placed
figure), and the cell count after scan insertion and repair.
