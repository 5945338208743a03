..
   ---------------------------------------------------------------------------
   r26_compact_closure.rst  Closure and sign-off of the compact derivative
   ---------------------------------------------------------------------------

=======================================================
r26: closure and sign-off of the compact derivative
=======================================================

1 Run
=====

Both compact levels were taken from the floorplan of run r25 to GDS (``make LEVEL=L
final``, 4 threads) and signed off with the record option (``make signoff-L
SIGNOFF_ARGS=--record``, ``-j 7``, both levels side by side) on commit 94edcef. The
ideas tried on the way were judged at global route or by sign-off's slack and
electrical checks (``signoff run --only slack,electrical``) on the working trees that
led to commits 21f973c to 94edcef. Slack is at the slow corner for setup and the fast
corner for hold, for ``clk``.

2 Cells that the flow adds
==========================

The rules of doc/plan.rst, section 16.5, were applied first, on the trial's floorplan,
and judged at global route of ``rsdec_compact``:

* Tie loads are taken in Hilbert order and grouped, at most 8 loads within 25 um of the
  group's first, with one tie cell at the group's centre (``flow/compact/cells.tcl``).
  Repair split the groups again into one tie cell per far load (754 groups became
  1,948 tie cells), so the tie nets are kept from repair. The routed base level has 752
  tie cells for 2,806 constant loads, none driving a buffer.
* Every reset net is followed back through placement's buffers to its driver, and each
  such net gets a tree by place at 8 loads a level, as the scan enable had since release
  1.2. At global route the core reset was still 39 buffers deep, because repair buffered
  the long reset nets against coupling from their neighbours, which no limit asks for.
  The trees' nets are therefore kept from repair too, and the core reset is 4 buffers
  deep (a tree of 8 loads a level needs 5 for its 4,466 pins).
* The decap area follows from a free share of 15% of the rows: 112,392 um^2 (309.7 pF)
  on the base level and 107,431 um^2 (296.1 pF) on the final one, which brings the rows
  to 85%.

With ties and reset trees applied, global route left 3 gcell edges one track over their
adjusted capacity (5 before) at +0.584 ns. ``make distribution`` (``scripts/distribution.py``)
checks the tie loads and reset depth of the routed layouts and fails on two faulty
inputs (a buffer put behind the first tie group, a reset pin put on the scan enable
tree), ``make distribution-negatives``.

3 Overflow
==========

Four ideas were judged at global route of ``rsdec_compact`` against those 3 edges, and
none was kept:

===========================================  ===============  ============  ================
idea                                         edges over       clk setup     kept
===========================================  ===============  ============  ================
ties and reset trees (reference)             3                +0.584 ns     yes
routability-driven global placement          11               +0.486 ns     no
output unit fenced above the pin window      398 (732 tracks) +0.434 ns     no
(450 x 130 um)
placer density 0.80 / 0.82                   7 / 6            +0.794 /      no
                                                              +0.548 ns
100 and 200 rounds of congestion repair      3 / 3            +0.584 ns     no
===========================================  ===============  ============  ================

The fenced output unit packed its logic and the 165 south pins' nets into the mouth of
the pin window, so its overflow rose a hundredfold. The router ends its congestion
rounds after 24 whatever the limit, because every edge left over its adjusted capacity
still has free tracks: the adjusted capacity keeps 65% of Metal2, 50% of Metal3 and 15%
of Metal4 and Metal5 for the detailed router, and no edge lacks physical tracks. The
router's own routability check on the placed design found that it will route, with no
part of the die asking for more than it can fill. Detailed routing was therefore started
with edges over the adjusted capacity. On the final layouts global route leaves 17 such
edges on the base level, at the mouth of the east reliability pair's channel and along
the pair's west halo, and 1 on the final level, each one track over and none short of
tracks; detailed routing ends with no violation on both.

4 Misses found and fixed
========================

=================================================  =========================================  =========================
miss                                               cause                                      fix
=================================================  =========================================  =========================
sign-off electrical: ``rst_n`` and ``pt_rst_n``    the reset tree kept the ports' own nets    a port's own net is left
meet logic with no buffer                          from repair, so no port buffer went in     to port buffering
array fence 67.1% (at most 65%)                    placement's repair adds some 3% to the     fence sized at 62%:
                                                   array's cells                              63.9% placed
spare module 15.4 um off its site (at most 15 um)  repair after the clock tree moved          modules fixed once legal
                                                   ``spare_015``'s cells in full rows
slew 2.59 ns at ``rebuffer3851/A`` (limit 2.51)    post-route repair reads the nominal        final stage repairs limits,
and setup -0.025 ns at ``u_output.skid_rel[11]``   extraction, and the slow corner's wires    setup and hold on the
on ``rsdec_final_compact``                         are 12% heavier                            corners' extractions
=================================================  =========================================  =========================

The setup path of the last row runs from ``u_ring_port.out_pending_macro[3]`` through an
``sg13g2_a22oi_1`` driving 119 fF at a 1.55 ns slew and a ``sg13g2_buf_1`` driving 189
fF, across the die from the ring port to the output unit. After the final stage's
repair, sign-off's worst setup slack of that level is +0.062 ns, on a path of the same
kind (``u_ring_port.out_pending_macro[2]`` to ``u_output.out_rel[13]``).

5 Sign-off
==========

Both levels gave SIGNOFF PASS with their locked limits, the base revision with 29 checks
and the final revision with 30, its frozen check keeping the base revision's pins, pin
order and outline (``runs/excerpts/r26_compact.txt``). Their figures were recorded in
``runs/signoff.csv``. The own checks passed on both routed layouts, each failed on its
faulty inputs (``make checks check-negatives distribution distribution-negatives``), and
the views with their read-back passed (``make views-level views-check-level``).

The next table compares the compact levels with release 1.0's level of the same revision
and with the 160 MHz spares levels (``runs/signoff.csv``, the floorplan check,
``scripts/distribution.py`` and cell names in the routed DEF files). Repair buffers are
the cells that setup, slew and fanout repair added or remapped.

=======================  ===========  ===========  ===========  ===========  ===========  ===========
figure                   ``rsdec``    ``rsdec_``   ``rsdec_``   ``rsdec_     ``rsdec_``   ``rsdec_
                                      ``160_``     ``compact``  final``      ``final_``   final_
                                      ``spares``                             ``160_``     compact``
                                                                             ``spares``
=======================  ===========  ===========  ===========  ===========  ===========  ===========
die area (mm^2)          2.587        2.587        2.147        2.587        2.587        2.147
base netlist / rows      50.0%        50.0%        67.6%        50.2%        50.2%        67.6%
cell area (um^2)         831,999      879,988      850,874      835,548      877,939      848,036
tie cells                1,710        2,806        752          1,710        2,796        749
core reset depth         25           29           4            24           21           4
clock buffers            1,015        1,136        1,061        1,059        1,086        1,041
hold buffers             648          968          756          746          733          574
repair buffers           7,410        7,249        5,593        7,498        7,143        5,882
decap (um^2)             110,051      110,254      109,096      110,081      110,005      111,807
spare modules            none         129          97           none         123          102
wire length (m)          3.50         3.50         3.43         3.47         3.51         3.40
clk period (ns)          7.142        6.25         7.142        7.142        6.25         7.142
setup, slow (ns)         +0.438       +0.142       +0.316       +0.309       +0.208       +0.062
hold, fast (ns)          +0.049       +0.046       +0.073       +0.081       +0.075       +0.055
shift setup, slow (ns)   +5.52        +1.69        +2.97        +5.72        +1.79        +3.28
power, typical (mW)      58.9         68.5         61.4         59.5         68.9         60.2
IR drop VDD / VSS        0.68 / 0.58  0.65         0.76 / 0.74  0.64 / 0.55  0.70         0.68 / 0.63
=======================  ===========  ===========  ===========  ===========  ===========  ===========

The worst setup path of both
compact levels runs from the ring port's pending flags to the output unit's registers,
whose nets cross the die between the data ring's read side and the output logic beside
data 2; in the 160 MHz levels the data ring reads set it. The compact levels' power lies
between release 1.0's and the 160 MHz levels', with the same clock as release 1.0 and
some 3,300 fewer cells but a denser clock tree and longer reads.

6 Not done
==========

Global route left edges over the adjusted capacity (section 3), so detailed routing did
not start from a global route without overflow, as the flow's rule asks. It was started
on the router's own routability verdict and ended clean. The figures of the table's
release 1.0 and 160 MHz columns come from ``runs/signoff.csv`` (runs r06, r08, r21) and
were not run again here.
