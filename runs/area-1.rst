area-1: where the cells of release 1.0 go
==========================================

Release 1.0 (commit d26ffa5) synthesizes to 61,954 cells, of which 19,777 are flops and 10,152 inverters, with
10,415 um2 of standard cells. We synthesized the same RTL with the units kept apart (``make area``, which runs
the synthesis script with ``SYNTH_HIERARCHY=1`` into its own folder and prints ``scripts/area_table.py``). Kept
units cannot share logic, so the total is 1,490 cells above the flat netlist.

==================  ======  ======  ========  ======  =========  ======  ====
Unit                Places  Cells   Area um2  Flops   Inverters  AND-OR  XOR
==================  ======  ======  ========  ======  =========  ======  ====
csc_fill_unit       1       16,157  2,804.4   4,401   625        8,378   86
csc_bank_array      1       8,708   1,179.1   1,712   1,757      2,939   512
csc_miss_queue      1       8,085   1,148.9   1,689   1,670      2,556   169
csc_check_queue     2       5,440   1,202.4   3,234   412        1,056   0
csc_read_merge      1       5,017   809.0     2,132   2,145      555     79
csc_read_port       2       4,936   996.3     2,674   1,107      561     12
csc_gf_parity       1       3,602   602.3     289     156        7       1,651
csc_tag_array       1       3,572   440.3     467     835        967     122
csc_wdb_pipe        1       2,304   386.3     1,152   1,152      0       0
csc_wt_queue        1       2,125   376.7     764     172        919     30
csc_req_in          1       1,579   249.6     667     709        21      20
csc_pipeline        1       1,077   168.0     436     470        39      12
csc_config          1       561     74.3      130     199        117     0
others              160     281     55.1      30      31         0       0
Total                       63,444  10,492.7  19,777  11,440     18,115  2,693
==================  ======  ======  ========  ======  =========  ======  ====

AND-OR counts the wide AND-OR and OR-AND cells (AO32, OA332, AO221 and the like) that build multiplexers.

Fill-buffer pool
----------------

``scripts/logic_split.py`` splits a unit's logic by the registers and outputs that it feeds. Of the fill unit's
16,157 cells, 4,096 are the eight buffers' flops and three multiplexers take nearly all of the rest:

==============================================================  ======
Logic                                                           Cells
==============================================================  ======
Load: each buffer bit chooses port A's or port B's fill line    4,284
Merge reads: two 32-bit words, each from 128                    4,113
Install read: one 64-bit word of 64                             2,014
Control, reader counts, line address and the rest               1,650
==============================================================  ======

So the load multiplexer, one cell a buffer bit, is as large as both merge reads together.

Inverters
---------

ASAP7's only flop with a scan twin has just an inverted output. Wherever the logic needs a register's value and
cannot take its complement, an inverter follows the flop. ``scripts/inverter_sites.py`` tells where each
inverter of the flat netlist sits:

==========  ===========================  =========
From        To                           Inverters
==========  ===========================  =========
flop        logic                        4,055
logic       logic                        2,137
flop        another flop's D             1,765
flop        output port                  1,207
logic       flop D                       615
others                                   373
==========  ===========================  =========

The copies and the outputs come in runs. The write-data pipe has 576 of each (two per bit), the merge's
first-beat register feeds its completed-line register through 528, and the decoder register drives its 555
pins through inverters. The flop-to-logic group is led by the bank array (1,184), the merge (1,041) and the miss
queue (909).

Register polarity
-----------------

We synthesized the flat design with ``set_design_rules -same_polarity`` taken out of a copy of the synthesis
script, and with the register policy varied, and wrote each netlist's register record
(``write_register_record -stored``):

=====================================================  ======  ==========  ================  =========
Settings                                               Cells   Registers   Stored inverted   Inverters
=====================================================  ======  ==========  ================  =========
Release: same polarity, policy ``keep``, kept          61,954  19,777      none              10,152
Without same polarity, policy ``keep``, kept           61,954  19,777      none              10,152
Without same polarity, policy ``keep`` only            61,929  19,706      none              10,113
Without same polarity, ``set_keep_registers`` only     61,721  19,777      none              9,897
Without same polarity, policy ``free``                 61,149  19,706      2,643             9,813
=====================================================  ======  ==========  ================  =========

Under the register policy ``keep`` every register pairs by name with the source and stores its value, so the
switch changes nothing at all: the netlists are the same. Only the free policy lets registers store their
complement, and then 2,643 did. It saved 805 cells, left 9,813 inverters, and merged 71 registers, which the
sign-off ``rtl`` check cannot pair (the machine notes say so, and it is why the synthesis script keeps them).
The inverters stay because synthesis keeps a register's polarity wherever the register is a copy or drives a
pin, the cases that make up most of the table above. We kept ``-same_polarity`` and the ``keep`` policy, and no
trial layout was needed to judge them.

The complement can also be written into the RTL. A register named ``stage_two_n`` that loads ``~stage_one`` is
stored as named, so every check still pairs it by name, and its flop's inverted output is the value that its
readers want. In the write-data pipe that took the netlist from 61,954 to 60,433 cells. Release 1.1 uses this
form where a register is a copy or drives pins or logic that wants its value, and leaves alone every register
that the constraints, the sign-off configuration or the layout scripts name.
