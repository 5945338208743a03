..
   ---------------------------------------------------------------------------
   r23_joint_input.rst  The joint-input effect at out_ready and the budget check
   ---------------------------------------------------------------------------

==================================================================
r23: the joint-input effect at ``out_ready`` and the hold budget check
==================================================================

1. Run
======

All ten levels were built again from commit fcd0537 in an empty build folder with
``make flow-LEVEL`` in the release run's order, 4 threads a flow. Their synthesized
netlists and routed DEF files are byte for byte those of release run r22 (the SHA-256
sums of ``runs/excerpts/r22_hashes.txt`` agree; the ECO 2 levels' synthesized netlists,
which only the reference step builds, were not compared). ``make views-level
views-check-level`` then ran on each level: first with the check of release 1.3.1 on
``rsdec_160_spares``, then with the check of section 4 on all ten.

2. The miss of r22, reproduced
==============================

The read-back of release 1.3.1 failed on ``rsdec_160_spares`` as in r22: the block's
hold slack at ``out_ready``, slow corner, with the boundary constraints, was -0.9238 ns
as the block's timer times by default and -0.8922 ns with a gate's inputs one by one,
31.6 ps apart, beyond the bound of 30 ps. The netlist read-back matched within 2.9 ps.

3. Trace
========

The shortest path from ``out_ready``, slow corner, both ways (the block's timer, the
routed layout and sign-off's extraction)::

    out_ready -> input10982 (sg13g2_buf_1)            0.0898 ns     slew 0.0515
              -> _31713_ A->Y (sg13g2_nand3_1, 8 loads, 29 fF)
                                                      0.1680        slew 0.1960
              -> _31721_ A1->Y (sg13g2_a22oi_1)       0.1178 / 0.1470  slew 0.0713 / 0.0772
              -> _31722_ A->Y (sg13g2_inv_1)          0.0527 / 0.0548
              -> u_output.codeword_status[9] D        arrival 0.4313 / 0.4625

(jointly / one by one where they differ). ``_31713_`` makes the load enable of eight
``u_output.codeword_status`` registers from ``out_ready``; ``_31714_`` inverts it, and each
register's ``sg13g2_a22oi_1`` takes the enable on A1 and its complement on B2, with the
register's own output on A2 and the new value on B1. Timed with A1 and B2 switching
together, the gate's early arc is 29.2 ps shorter behind the enable's 196 ps ramp; its
faster output ramp takes another 2.1 ps off the inverter. At the typical and fast
corners the same path gives 16.8 and 10.4 ps.

On ``rsdec_160``, with the same RTL but another netlist and placement, timing repair
had buffered the enable (a ``sg13g2_nor2b_2`` and three inverters, ramps under 63 ps),
and the shortest ``out_ready`` path ends at ``u_output.out_valid`` through a
``sg13g2_nand2_1``; the largest effect of that level is 7.3 ps, at ``in_data[10]``. On
``rsdec_final_160_spares`` the enable comes from a ``sg13g2_nand2_2`` (115 ps ramp) into
the same kind of gate; jointly the shortest path ends at ``codeword_status[6]``, one by
one at ``skid_eop``.

At the port budgets of doc/interface.rst (the views' constraints of each mode),
``out_ready``'s hold slack on ``rsdec_160_spares`` is +0.499, +0.278 and +0.148 ns at the
slow, typical and fast corners timed jointly, and 31.5, 16.8 and 10.4 ps more one by
one. The effect is a difference between two timing models of one gate, not a fault of
the layout, and the block keeps more hold margin at the port than the effect.

4. Change
=========

Release 1.3 bounded the effect at 30 ps, twice the largest figure seen on its layouts,
with no derivation. What a chip needs is that a port which meets its budget in the chip's
timer also meets it in the block's, which is the more pessimistic for hold. So
``scripts/views/budget_ports.tcl`` times each routed level at each mode's port budgets,
at each corner, both ways, and ``scripts/views/check_budget_hold.py`` fails where a
port's hold slack at its budget, timed jointly, is negative, that is, where the effect
exceeds the hold margin that the block keeps there; it also fails on unequal port lists,
corners or directions and on an unparsed line. It prints the largest effect and the
smallest hold slack. ``make views-check`` runs it for both modes at all three corners,
in place of the 30 ps bound, and is seen to fail on a table with one hold slack set to
-0.001 ns (section 5). The Liberty comparison (5 ps) and the netlist comparison (10 ps)
are unchanged; the faulty-table case of the latter now alters the netlist's table.

5. Results
==========

``make views-level views-check-level`` passed on all ten levels. Largest effect and
smallest hold slack at the budgets timed jointly, mission mode; the shift mode's hold
budgets are the same and gave the same hold slacks on every level. The smallest slack
is at the fast corner on every level:

==========================  ==============  ==============  ==============  ==============
Level                       effect, slow    typical         fast            least hold at
                                                                            budget, fast
==========================  ==============  ==============  ==============  ==============
``rsdec``                   7.4 ps          3.7 ps          1.8 ps          65.8 ps
                            (in_rel[7])     (in_data[21])   (in_data[21])   (apb_write)
``rsdec_final``             7.3 ps          3.7 ps          1.8 ps          85.7 ps
                            (in_data[13])   (in_data[16])   (in_data[13])   (apb_addr[0])
``rsdec_eco1``              7.4 ps          3.6 ps          1.8 ps          67.5 ps
                            (in_rel[7])     (in_data[21])   (in_data[21])   (apb_wdata[0])
``rsdec_final_eco1``        7.3 ps          3.7 ps          1.8 ps          77.4 ps
                            (in_data[31])   (in_data[16])   (in_data[13])   (apb_addr[0])
``rsdec_160``               7.3 ps          3.7 ps          1.9 ps          66.4 ps
                            (in_data[10])   (in_data[10])   (in_data[10])   (scan_in[7])
``rsdec_final_160``         7.4 ps          3.3 ps          1.8 ps          69.3 ps
                            (in_data[14])   (in_rel[6])     (in_data[14])   (scan_in[7])
``rsdec_160_spares``        31.5 ps         16.8 ps         10.4 ps         75.5 ps
                            (out_ready)     (out_ready)     (out_ready)     (scan_in[7])
``rsdec_final_160_spares``  31.7 ps         21.0 ps         15.1 ps         81.2 ps
                            (out_ready)     (out_ready)     (out_ready)     (apb_addr[7])
``rsdec_160_eco2``          31.5 ps         15.7 ps         9.7 ps          75.5 ps
                            (out_ready)     (out_ready)     (out_ready)     (scan_in[7])
``rsdec_final_160_eco2``    31.1 ps         20.9 ps         15.0 ps         81.2 ps
                            (out_ready)     (out_ready)     (out_ready)     (apb_addr[7])
==========================  ==============  ==============  ==============  ==============

Excerpt of ``rsdec_160_spares``' log::

    budget hold, func at slow_1p08V_125C: 478 ports, largest joint-input effect -0.0315 ns (out_ready), smallest hold slack timed jointly +0.2891 ns (apb_wdata[10])
    budget hold, func at typ_1p20V_25C: 478 ports, largest joint-input effect -0.0168 ns (out_ready), smallest hold slack timed jointly +0.1590 ns (scan_in[7])
    budget hold, func at fast_1p32V_m40C: 478 ports, largest joint-input effect -0.0104 ns (out_ready), smallest hold slack timed jointly +0.0755 ns (scan_in[7])
    MISS apb_addr[0]: hold slack -0.0010 ns at the budget timed jointly, 0.2974 ns one by one
    budget hold, faulty table at slow_1p08V_125C: 1 miss(es)

The effect is measured at the budgets, so its figures differ from r22's, which were
taken with the boundary constraints (final revision's spares level: 31.7 ps at the
budgets, 27.0 ps with the boundary constraints, where the worst path ends elsewhere).

6. Not done
===========

No layout was changed: a stronger driver for the enable would shrink the effect on
these paths, but the effect is within the margin that the ports keep, and the levels
stay those of r22.

The effect reaches internal paths too. The worst hold slack of all paths, at the
budgets, was read both ways on all ten levels at all three corners, in sessions that
load the block as ``budget_ports.tcl`` does (a probe, neither committed nor part of
``make views-check``): timed jointly it is at most 5.0 ps below the one-by-one figure
(``rsdec_final_160``, slow corner: +0.2685 against +0.2735 ns), and the smallest is +0.0456 ns
(``rsdec_160_spares`` and ``rsdec_160_eco2``, fast corner), as sign-off reports. So
no internal hold path relies on timing a gate's inputs one by one.
