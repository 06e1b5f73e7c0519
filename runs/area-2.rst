area-2: the pool's multiplexers and registers that store the complement
=======================================================================

Run record area-1 showed where the cells go. Two changes in the RTL take the block from 61,954 to 52,533 cells
at synthesis with the function, the sizes (8 fill buffers, 32 check-queue entries a port, 16 miss entries,
``ELASTIC_DEPTH`` 4), the rates and the read latency unchanged.

One fill line and one merge read
--------------------------------

Each of the eight buffers chose between the two ports' completed lines, one cell a bit (4,284 cells), and each
port's merge read its own 32-bit word from 128 (4,113 cells for both). We counted the pool's reads before
choosing a form. In the paced stream a check line's sixteen lookups each read a word at the merge, and its
install reads eight 64-bit words, so one read shared by all of them would bound the rate near 667 per kcycle.
The install therefore keeps its own read. The merge moves one line a cycle to the decoder, and only that line
needs its check word, so the two merges now share one read, selected by the decoder arbiter's grant in the grant
cycle. Nothing is fetched ahead, so a completed line never waits for its word.

Both ports' fill lines now reach the pool over one 512-bit line. When both complete a fill line in the same
cycle, a round-robin arbiter takes one and the other waits a cycle in its completed-line register. A port's lines
complete two cycles apart at the earliest, so the waiting line always leaves before the port's next one, and its
pending lookups still find the fill in the buffer first (specification, section Read path; interface
specification, section Corner cases). The assertion ``one_fill_a_cycle`` in the fill unit checks that no two
fills are taken in one cycle. It failed at once on a scratch copy without the arbiter, which also shows that the
bench makes both ports fill in one cycle::

    %Error: csc_fill_unit.sv:476: Assertion failed in chiffchaff_tb.dut.u_fill_unit.one_fill_a_cycle: 'assert' failed.

The pipeline model takes the rule as ``FILL_TURNS`` = 1 in all four of its runs.

Registers that store the complement
-----------------------------------

The synthesis settings stay (area-1). Where a register is a copy, drives pins, or feeds logic that wants its
complement, the RTL now names it ``..._n`` and loads the inverted value, so that the scan flop's inverted
output is what the readers want. None of these registers is named by the constraints, the sign-off
configuration or the layout scripts. The read ports, the synchronizers and the crossings' registers are
untouched.

==========================================  ==================================================================
Unit                                        Registers now stored inverted
==========================================  ==================================================================
``csc_wdb_pipe``                            Second stage (``stage_two_n``), which drives ``wdb_out``
``csc_read_merge``                          Completed lines (``joined_data_n``) and decoder data (``dec_data_n``)
``csc_bank_array``                          Each bank's forward word, read by the forwarding mux
``csc_pipeline``                            Q1 tag, Q3 line address and parity, Q5 word
``csc_wt_queue``                            Write-through address and data at the pins
``csc_miss_queue``                          Fill entry at the pins, resend address
``csc_tag_array``                           Pseudo-LRU bits, the victim set's valid and LRU copies
``csc_req_in``                              ``req_ready``
==========================================  ==================================================================

Synthesis results move by about 200 cells for any change of the logic, also in units that the change does not
touch, so each small flip was judged by fitting its effect over 48 synthesis runs of random combinations. Only
flips whose fitted effect was a saving were kept. The clear wins were the write-data pipe (1,521 cells), the
bank forward words (1,350), and the Q3 parity, Q3 line address and Q5 word (together about 900). Four trials
that came out worse (the Q5 line address and slot, the Q3 tag and the tags' valid bits) were dropped.

Results
-------

Synthesis with the units kept apart (``make area``):

==================  =============  =============  ==================  ==================
Unit                Cells, 1.0     Cells, 1.1     Inverters, 1.0      Inverters, 1.1
==================  =============  =============  ==================  ==================
csc_fill_unit       16,157         9,734          625                 517
csc_miss_queue      8,085          7,963          1,670               1,555
csc_bank_array      8,708          7,183          1,757               521
csc_check_queue     5,440          5,366          412                 392
csc_read_merge      5,017          4,993          2,145               1,090
csc_read_port       4,936          4,931          1,107               1,101
csc_gf_parity       3,602          3,708          156                 112
csc_tag_array       3,572          3,251          835                 676
csc_wt_queue        2,125          2,037          172                 74
csc_req_in          1,579          1,576          709                 715
csc_wdb_pipe        2,304          1,152          1,152               0
csc_pipeline        1,077          998            470                 389
csc_config          561            564            199                 204
others              281            278            31                  29
Total               63,444         53,734         11,440              7,375
==================  =============  =============  ==================  ==================

The read merge gained the 512-bit fill-line multiplexer and lost the inverters behind its completed lines.
In the fill unit the load multiplexer is gone and one merge read (2,051 cells) is left beside the install read
(1,981).

=================================================  ==============  ==============
Figure (flat synthesis, ``make synth``)            Release 1.0     Release 1.1
=================================================  ==============  ==============
Cells                                              61,954          52,533
Registers                                          19,777          19,778
Inverters                                          10,152          5,928
Standard-cell area, macros aside                   10,415 um2      9,573 um2
Area with the 20 macros                            15,119 um2      14,277 um2
=================================================  ==============  ==============

The extra register is the fill arbiter's priority.

Checks on the new RTL
---------------------

* The locked bench passes all twelve runs with the rates of release 1.0: workload 1000, one_port 1000,
  paced streaming misses 915 (822 at 60 cycles, 529 at 100), burst 730, decoder 1000, worst read latency 7.
* Coverage 100% of the lines and branches; mutants 30 of 30 and 20 of 20, no survivor
  (``signoff run --only coverage,mutants``).
* The reference model's tests pass (23). Both protocol models pass: the message model with 8,401,160 states,
  the pipeline model with the fill turns in its four forms (1,964,888, 2,008,448, 2,023,954 and 2,024,526
  states, under 200 s each).
* The own equivalence check proves the synthesized netlist equal to the RTL.
* A first trial layout of the pool change alone (54,414 cells) was judged by sign-off before the rest:
  ``signoff run --only equiv,rtl,slack,electrical,crossings -D flow=build/r11a`` passed all five, with setup
  +43.8 ps at SS and hold +12.2 ps at FF. So sign-off pairs the registers that store the complement, as both
  ``equiv`` and ``rtl`` passed. As before, 260 of 63,081 ``rtl`` compare points rest on random simulation.
