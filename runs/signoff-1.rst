signoff-1: first full sign-off run, on route-2
==============================================

The whole ``signoff run signoff/chiffchaff.toml`` (version 1.6d, ``-j 6``, 65 minutes) ran on the routed
layout of route-2 (RTL a50a294, flow 2c2038b) with the crossings listed for the first time. Of 29 checks, 25
passed, five had nothing to judge (frozen, antenna, rebuilt, levels, faults) and four failed.

==========================================================================================  =============================================================================================
Check                                                                                       Result
==========================================================================================  =============================================================================================
structure                                                                                   nine constant outputs (``fill_addr[5:0]``, ``wt_addr[1:0]``, ``fill_tag[7]``) and six unread
inputs (``req_addr[5:0]``), all fixed by the interface, not yet listed under ``[[allow]]``
ir                                                                                          16.2% on VDD, 13.4% on VSS (limit 2%), worst at the symbol banks in the middle
drc                                                                                         1,352 V6 spacing markers and 7 M7 width markers, all in the supply grid's M6-to-M8 via stacks
record                                                                                      no ``runs/signoff.csv`` yet
==========================================================================================  =============================================================================================

The grid joined the M6 straps to the M8 straps directly, but both run east-west, so they met only where an
M8 strap happened to lie over an M6 strap of its net. Those overlaps became via arrays along the whole strap,
with a full-width M7 pad (M7.W.2) and cuts 34 nm apart (V6.S.1-2-3), while most M6 straps had no feed at all
and carried their row's current up to 100 um along a 0.288 um strap. The drop was in the grid and not at the
macros' own pins (cells read 0.592 V at worst, the banks 0.586 V). The next layout adds M7 straps between M6
and M8.

Figures that passed, at the specification's corners::

    slack     func setup +94.1 ps (SS), hold +7.5 ps (FF); shift +191.4 / +7.5 ps
    clocks    core_clk latency 199.8 ps, skew 35.8 ps, port skew 24.3 ps, clock slew 32.8 ps
    power     165.9 mW on the workload run, of which 143.5 mW in the macros
    coverage  99.8% of lines, 99.5% of branches
    mutants   28 of 30, 17 of 20 in control logic (survivors 5, 21, 104, 109, 110)
    gatesim   24 runs on the synthesized and the final netlist
    rtl       proved, 259 of 57,852 compare points on 20,000 random cycles (parity trees)

Power counts the macros' own Liberty figures (5.5 mW a symbol bank, 2.9 mW a tag macro) and adds the
specification's 2.5 mW and 1 mW to each. The IR drop above was therefore computed with more macro power than
the specification states. ASAP7 has no LVS deck, so ``lvs`` traced the GDS's metal to the cells' pins, and the
macros are black boxes there and in ``drc``. The DRC deck ran on 64 of 320 windows.
