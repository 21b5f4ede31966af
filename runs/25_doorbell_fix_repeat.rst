Run 25: the doorbell fix built again and signed off
===================================================

Run 25 is run 24 built again, so that the layout of the doorbell fix
(review row L1) could be signed off. Run 24's build folder was lost after
its sign-off had passed and before that result was committed. Run 25 ran
``make final`` at commit 3c43249 from an empty build folder, at 8 threads
and detailed routing at 14. That commit has run 24's RTL (aad4781) and its
flow as its second ECO stage ran it (9f90692); the commits between change
only documents and run records. ``make -j3 views`` and
``make signoff SIGNOFF_CORES=11 SIGNOFF_FLAGS=--record`` followed in the
same folder.

Beside it ran the bench of review row L2, its fault and a CI rehearsal of
that work, all in their own folders.

Stages
------

Every stage figure equals run 24's:

========================= =========== ======== ======== ========== =============
stage                     setup SS    hold TT  hold FF  cells      time         
========================= =========== ======== ======== ========== =============
synthesis                 n/a         n/a      n/a      146,763    271 s        
placement and stitch      n/a         n/a      n/a      153,095    306 + 90 s
clock tree and matching   n/a         n/a      n/a      n/a        51 + 631 s
tree, after its repairs   +11.3 ps    n/a      n/a      165,078    987 + 202 s
global route, after       +39.6 ps    n/a      n/a      166,942    2,722 + 243 s
its repairs
detailed route            n/a         n/a      n/a      166,942    2,754 s
ECO stage, after the trim +20.0 ps    +20.3 ps +8.4 ps  166,942    2,402 s
========================= =========== ======== ======== ========== =============

Global routing read -102.2 ps of setup at SS before its repairs, as in run
24. Detailed routing ended with 0 violations and 1,895,773 vias. On the
extraction of the routed database the ECO stage made no threshold swap
for setup, found the worst of 21,981 register clock pins at 35.7 ps of
slew at TT and placed no clock buffer. The trim then swapped the four
buffers of the core root chain and seven of the register domain's,
which brought the port domain's crossing means within 10.9 ps of the
core's and the register domain's within 7.3 ps (estimates), and every
one of the 167,998 routed nets kept its wires::

    ECO: core root chain: 4 of 4 buffers swapped
    ECO: clk_port crossing means up to 21.2 ps from the core's; 0 swaps bring them to 10.9 ps (estimate)
    ECO: clk_reg crossing means up to 10.6 ps from the core's; 7 swaps bring them to 7.3 ps (estimate)
    ECO: 11 threshold swaps on the routed database, 167998 routed nets kept their wires
    6_1_eco func slow: setup 20.0 ps, hold 36.5 ps
    6_1_eco func fast: setup 294.3 ps, hold 8.4 ps
    6_1_eco shift slow: setup 1090.5 ps, hold 28.9 ps

The ECO stage ran once, with the core root chain in the trim, and made
the same 11 swaps as run 24's second ECO stage. Hold TT and FF are the
stage reports' ``func`` figures. The stages took 0.86 to 0.91 of run 24's
times (global routing 2,722 s against 3,161 s, detailed routing 2,754 s
against 3,025 s), with the bench runs of review row L2 beside the tree
and global routing and a CI rehearsal at low priority beside global
routing.

The final stage gave 166,942 cells and 22,436.4 um² of cell area, 63% of
the core with the macros, and named 208 flops of widened memories as the
RTL does. ``flow/picture.tcl`` on the final database wrote a picture equal
byte for byte to ``24_final.png``. ``make -j3 views`` took 8 minutes.

Sign-off
--------

``make signoff SIGNOFF_CORES=11 SIGNOFF_FLAGS=--record`` ran from 09:45 to
11:17 on the day's clock and ended::

    SIGNOFF PASS stream_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    signoff: 8 passed, failed: utilization

``runs/signoff.csv`` holds its figures. Against release 1.2 (run 23):

==================================== ================ ================
figure                               run 25           run 23
==================================== ================ ================
setup slack, SS                      +20.0 ps         +4.4 ps
hold slack, worst corner and mode    +8.4 ps (FF)     +6.8 ps
power at TT (estimate)               82.5 mW          82.6 mW
IR drop, VDD and VSS (estimate)      0.90%, 0.84%     0.90%, 0.86%
clock-pin slew at TT                 35.7 ps          34.8 ps
port skew, worst                     17.0 ps          16.4 ps
``clk_core`` latest sink, SS         348.0 ps         336.6 ps
crossing-pair skew, SS and FF        50.6, 33.0 ps    30.7, 31.2 ps
wire                                 1,335,951 um     1,353,557 um
cells after routing                  166,942          166,014
coverage, lines and branches         96.75, 95.97%    97.04, 96.26%
==================================== ================ ================

The mutants group caught 28 of 30 (20 of 20 in control logic) with the
same two survivors, gatesim passed 24 of 24, LVS 7 of 7 and routing 6 of 6
(no open or short over 168,117 signal nets). The DRC deck found no marker
in the judged rules on 113 of the die's 561 windows, and 71,680 markers in
18 rules that the command does not judge. The own steps passed the
crossing report, the clock-tree report in both modes (crossing means
within 10.9 ps of the core's), the SLVT share (1.3%, 2,249 cells), the
scan check on the final database and the scan shift (16 chains), the
four-state run and the 36 release cases on the final netlist. The
starting utilization failed at 53.5%, as listed in ``signoff/pending``.

The latest core sink is 2 ps inside its 350 ps limit, since the trim's
core chain swaps make every core register about 19 ps later. ``signoff
run --release`` and ``make views-check`` were not run on this layout. The
three release cases of review row L2 are not in its commit.
