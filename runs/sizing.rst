Sizing: the first full-size synthesis
=====================================

The plan sets NUM_ENGINES between 3 and 5 at the first synthesis, to come nearest 33,000 cells. Synthesis ran on the
full RTL at the slow corner with the unit hierarchy kept, so cells can be counted per unit
(``build/synth/units.txt``, written by ``scripts/unit_cells.py``).

Four engines
------------

RTL at commit 88df63d, NUM_ENGINES = 4: 63,983 cells and 11,670 flip-flops, of which 13,211 cells and 2,180
flip-flops in each engine. The same RTL gave 46,619 cells with three engines and 75,260 with five.

================  ============  ======  ==========
unit              plan (cells)  cells   flip-flops
================  ============  ======  ==========
edec_engine       6,500         13,211  2,180
edec_bitmap       1,400         3,836   560
edec_ctx_table    600           3,518   661
edec_unstuff      700           1,620   171
edec_inbuf        500           1,559   299
edec_packer       300           1,027   213
edec_mqdec        1,800         742     32
edec_sequencer    300           346     62
edec_ctxsel       900           333     30
edec_merger       1,500         4,810   1,115
edec_cfg_sync     400           3,294   1,015
edec_distributor  2,000         2,217   508
================  ============  ======  ==========

The engine is twice the plan's figure. The bitmap cache holds four rows of 64 significance and sign bits in
flip-flops (512 of its 560), the context table keeps each context's whole probability row (Qe, next states and LPS
shift) so that no table lookup sits between the candidate select and the arithmetic, and the unstuffer holds a 64-bit
bit buffer with the carry hold-back. The merger's four-entry landing buffers and the status snapshot held in both
clock domains make up most of the rest.

Decision
--------

Three engines come nearest 33,000 cells (about 46,600 to 48,800, depending on the run, against about 64,000 with four),
so NUM_ENGINES is 3 from commit dd39e09. The loop rate is unchanged (one decision per cycle in each engine), and the
block's peak rate falls to 3 x 140 MHz = 420 M decisions/s. The sign-off size limit (1.5 times the locked 66,000
cells, buffers and ties aside) holds either way.

Three engines
-------------

RTL at commit dd39e09, platform Liberty: 48,817 cells and 8,911 flip-flops (engines 13,158 to 13,339 cells each,
edec_cfg_sync 2,650, edec_distributor 2,064, edec_merger 3,652, edec_regs 486), 1,091,928 um2 including the six
SRAMs. Synthesis estimates the slow corner within 6 ps of the clock with ideal clocks and fan-out wires.

Area recovery
-------------

The engines were reworked for area at three engines, with the function held by the unchanged top-level bench, the
decision windows and the loop rate unchanged. The units changed, largest saving first: the bitmap cache holds a window
of SRAM words instead of four 64-bit rows, the context table keeps each context's state index and MPS with the
probability table as logic, the crossing keeps one status snapshot, and the merger's landing entries, the packer, the
ring port and the unstuffer were sized to one decision per cycle. Storage that loads on an event now loads through a
clock gate of its own instead of a load multiplexer, which is most of the saving in the packer, the merger and the
context table (122 clock gates in the block, 15 before). Counts are from ``make synth`` at commit 26635c8, engine 0,
per instance, with the same synthesis script and slow-corner Liberty as the release 1.0 figures (commit de81d8e).

================  ==========  ==========  ==========  ==========
unit              cells, 1.0  flip-flops  cells, now  flip-flops
================  ==========  ==========  ==========  ==========
edec_engine       13,300      2,180       6,840       1,269
edec_bitmap       3,901       560         1,754       298
edec_ctx_table    3,527       661         1,085       211
edec_unstuff      1,593       171         974         91
edec_inbuf        1,591       299         860         180
edec_packer       1,023       213         556         213
edec_mqdec        737         32          726         32
edec_ctxsel       354         30          332         30
edec_sequencer    345         62          344         62
edec_merger       3,680       874         1,708       815
edec_cfg_sync     2,650       821         1,011       536
edec_distributor  2,064       482         2,082       482
edec_regs         486         72          506         72
edec_top glue     140         122         166         122
block             48,817      8,911       26,074      5,834
================  ==========  ==========  ==========  ==========

Each engine now takes 6,840 to 6,896 cells against the target of 7,500, and everything outside the engines 5,473
against 6,000. Three units stay above the figures aimed at for them. The bitmap cache (about 1,760 against 1,000 to
1,200) holds 224 word flip-flops and a 24-bit lookahead, and its 32-bit word registers each select from several
sources (about 110 cells each for the current word and the first two queue words). The context table (about 1,085
against 1,000) keeps 168 state flip-flops and needs two lookups of the 47-row table outside the loop; a lookup after
the decision would save more but lengthen the loop. The unstuffer (about 980 against 700) holds three shifters (the
late selection of the decoder's bits, the one-cycle-late shift of the reserve, the insertion of a byte) and two
16-bit counters. A version of the ring port that loads its header slots and word register through clock gates
gave 556 cells in place of 860, and was left out to keep the number of small gated clocks down.

The same RTL with four and five engines (``make synth NUM_ENGINES=4``, and 5):

=======  ======  ==========  ===========  =================  ======================================
engines  cells   flip-flops  logic cells  area (um2, SRAMs)  synthesis estimate at 7.14 ns
=======  ======  ==========  ===========  =================  ======================================
3        26,074  5,834       24,993       767,788            met, 0.10 ns to spare
4        34,211  7,619       32,377       1,012,755          missed by 0.36 ns (loop to bit buffer)
5        42,473  9,510       40,184       1,263,389          met, 0.05 ns to spare
=======  ======  ==========  ===========  =================  ======================================

Four engines now come nearest 33,000 cells, so the sizing rule gives NUM_ENGINES = 4, 8 SRAMs and 560 M decisions/s.
The block stayed at three engines in release 1.1, because the top-level bench's expected decisions per engine are
written for three. The four-engine estimate misses the clock on the path from the arithmetic decoder's interval
through the renormalizing shift into the unstuffer's fill count, which the three- and five-engine runs meet; the
estimate of a single path moves by 0.1 to 0.2 ns between runs, and a four-engine layout would have to show whether it
holds.

Four engines in the block
-------------------------

NUM_ENGINES is 4 from commit 58f6e0f, so the block has 8 SRAMs and a peak rate of 4 x 140 MHz = 560 M
decisions/s. The path figures below come from ``make synth`` on the decoder's change before it was committed (on top of
1742932), with ``NUM_ENGINES=3`` and ``5`` for the other columns. The cell counts come from ``make synth`` on commit
30ac396, the RTL of release 2.0, with the same script and slow-corner Liberty as above.

The four-engine run of the area recovery missed the clock by 0.36 ns on the path from the arithmetic decoder's
interval register through the comparisons with Qe into the unstuffer's fill count. The decoder encoded its
renormalizing shift as a number after the comparisons, and the unstuffer subtracted that number from the fill and
shifted the bit buffer by it. The shift left the decoder at 4.26 ns and reached the fill 2.8 ns later
(``build/synth/paths.txt`` of 1742932 with four engines):

.. code-block:: text

   Endpoint g_engine[2].u_engine/u_unstuff/available[5]$_DFF_PN0_/D, slack -0.3573
   Startpoint g_engine[2].u_engine/u_mqdec/interval[0]$_DFFE_PN0P_/CLK, rising edge of clk
       0.3388     4.2579 ^      7     0.0438     0.1603  g_engine[2].u_engine/u_mqdec/_1386_/A2 -> X (sg13g2_a21o_2) ...
                  7.0686   arrival at g_engine[2].u_engine/u_unstuff/available[5]$_DFF_PN0_/D (sg13g2_dfrbpq_1)

The decoder now gives a one-hot choice among no shift, one bit, two bits and the table shift (15 until the code
register is loaded, then the LPS shift of the current row, both from registers). The unstuffer forms the next 15 bits
and the next fill for all four shifts beside the comparisons and only selects among them (Zebrafinch-EDEC
specification, section Unstuffer and the bit stream). For the table shift the piece written in this cycle is shifted
once, by the fill less the table shift, instead of being written at the fill level and shifted again. The cycle
behaviour is unchanged. The engine unit bench gives the same words, decisions, cycles and loop rates in all 18 of its
runs as the RTL of 1742932, and the top-level bench at three engines passes with the workload figures of before (1,000
and 2,630 decisions per 1,000 cycles, 77,888 cycles). An equivalence proof of the decoder and the unstuffer against
their earlier versions, with the load and the decisions gated by the bit buffer's ready flag as the sequencer gates
them, passed and failed as it should on a copy with a wrong fill, but it was run outside the repository.

The table gives the slack of each path in the synthesis timing of the whole (ideal clocks, wires by fan-out, before
repair), read in the synthesis session as path reports between engine 0's registers, and the block's layout estimate.
The loop row is the worst path among the registers of the arithmetic decoder, the context table and the context
selector.

=====================================  ===========  ===========  ===========  ===========  ===========  ===========
path (ns)                              3, 1742932   3, now       4, 1742932   4, now       5, 1742932   5, now
=====================================  ===========  ===========  ===========  ===========  ===========  ===========
interval and Chigh to the fill         +0.21        +0.71        -0.36        +0.19        +0.57        +0.20
interval and Chigh to the next bits    +1.00        +0.70        +1.06        +0.18        +0.52        +0.21
byte count to the next bits            +0.41        +0.33        +0.20        +0.49        +0.34        +0.23
decision loop                          +0.10        +0.50        -0.03        +0.12        +0.09        +0.03
block, layout estimate                 +0.10        +0.07        -0.36        -0.02        +0.05        +0.03
=====================================  ===========  ===========  ===========  ===========  ===========  ===========

The fill path now meets with every engine count. The next bits take the selection's fan-out and lost 0.3 to 0.9 ns
of their margin, but stay above the fill path's figure of before. The engines are the same RTL in all six runs, yet
one path's estimate moves by up to 0.5 ns between them, so each figure holds for its run only.

The byte count path, from the unstuffer's ``remaining`` to ``bits``, is the worst path of an exploratory placement of
the four-engine netlist of 1742932 (+0.794 ns against the decision loop's +1.050 ns at placement). The change shortens
only its end, where the piece now passes one shifter, and its estimate moves within the spread between runs. Most of
its length lies ahead of the bit buffer, in the zero test of the 16-bit byte count, the byte select, the byte's
classification and the carry into the held byte, which the change leaves as they were.

Four engines, engine 0 per instance, at commit 30ac396 against the same synthesis of 1742932:

=========================  ======  ==========  ===============
unit                       cells   flip-flops  cells, 1742932
=========================  ======  ==========  ===============
edec_engine (each)         6,989   1,270       6,897
edec_bitmap                1,776   298         1,775
edec_unstuff               1,123   92          997
edec_ctx_table             1,085   211         1,081
edec_inbuf                 860     180         862
edec_mqdec                 723     32          729
edec_packer                535     213         563
edec_sequencer             341     62          343
edec_ctxsel                330     30          337
engine's own cells         216     152         210
edec_merger                2,262   1,056       2,263
edec_distributor           2,221   508         2,222
edec_cfg_sync              1,663   1,031       1,287
edec_regs                  559     72          562
edec_top glue              289     240         289
outside the engines        6,994   2,907       6,623
block                      34,950  7,987       34,211
=========================  ======  ==========  ===============

The unstuffer grew by 126 cells for the four results and their selection, and its registered end-of-payload flag.
The crossing grew by 376 cells for the register side's status copy (357 flip-flops) and its copy age. Each engine
stays below the target of 7,500 cells. Outside the engines the block takes 6,994 cells against the 6,000 aimed at,
because the merger's landing buffers, the distributor's credits, the crossing's counters, snapshot and status copy
and the link stages grow with each engine.

=======  ======  ==========  ===========  =================  ====================================================
engines  cells   flip-flops  logic cells  area (um2, SRAMs)  synthesis estimate at 7.14 ns
=======  ======  ==========  ===========  =================  ====================================================
3        26,587  6,136       25,473       784,837            met, 0.02 ns to spare
4        34,950  7,987       33,257       1,036,352          missed by 0.13 ns (distributor, read pointer to error count)
5        43,333  9,944       41,352       1,288,507          missed by 0.17 ns (merger's 32-bit BLOCKS_OUT count)
=======  ======  ==========  ===========  =================  ====================================================

Four engines remain nearest 33,000 cells. The synthesis estimate of the whole block at 7.14 ns misses by 0.13 ns with
four engines, outside the decision loop, on a distributor path. That path's RTL did not change between commit
58f6e0f, where the same estimate met with 0.12 ns to spare, and 30ac396, but the crossing's RTL did, and synthesis of
the flat block maps and sizes every unit anew when any part of the RTL changes. Synthesis of one commit gives the
same netlist byte for byte from run to run: three runs of the RTL of 30ac396 (the recorded run, and two runs at
eight and three threads on a clean checkout of 782a051) gave one netlist, with the MD5 sum
fcaaa1ec6db37c43f901ee0dcc734d65 for ``build/synth/edec_top.v`` in each. The layout meets the clock with
margin: the recorded sign-off of release 2.0 gives its slack (``runs/release_2_0.rst``).

Release 3.0: the 160 MHz speed grade
------------------------------------

Synthesis now works to the grade's 6.25 ns. Engine 0 per instance, from ``build/synth/units.txt`` of three runs:
release 2.1 as recorded (commit 99df7d5, 7.14 ns), the same RTL synthesized at 6.25 ns (content of commit 67b782b),
and release 3.0's RTL (commit 78ca8e6, in the first full run of ``make signoff`` on a clean checkout).

=========================  =============  ================  =============  ==========
unit                       2.1, 7.14 ns   2.1 RTL, 6.25 ns  3.0, 6.25 ns   3.0 flip-flops
=========================  =============  ================  =============  ==========
edec_engine (each)         6,989          7,079             7,916          1,720
edec_bitmap                1,776          1,769             1,771          298
edec_unstuff               1,123          1,110             1,112          92
edec_ctx_table             1,085          1,122             1,967          661
edec_inbuf                 860            858               861            180
edec_mqdec                 723            747               735            32
edec_packer                535            569               570            213
edec_sequencer             341            346               347            62
edec_ctxsel                330            348               340            30
engine's own cells         216            210               213            152
edec_merger                2,262          2,255             2,476          1,119
edec_distributor           2,221          2,213             2,237          524
edec_cfg_sync              1,663          1,663             1,665          1,031
edec_regs                  559            555               557            72
edec_top glue              289            289               288            240
outside the engines        6,994          6,975             7,223          2,986
block                      34,950         35,291            38,887         9,866
logic cells                33,257         33,676            36,817
area (um2, SRAMs)          1,036,352      1,037,399         1,145,218
synthesis estimate         missed 0.13    missed 0.25       missed 0.36
=========================  =============  ================  =============  ==========

The context table grows by 882 cells in each engine, 450 of them flip-flops: every context holds its whole
probability row of 25 bits instead of a state index and MPS bit of 7, and the write-back register holds the updated
row (specification, Decision loop). The merger gains the skid register and the registered waiting flags (63
flip-flops, 214 cells), and the distributor the error record (16 flip-flops). The other units move by a few per cent
from run to run, as synthesis maps the flat block anew. Each engine now takes 7,916 cells, over the 7,500 aimed at,
and the block 38,887 against about 33,000; both stay listed in the README. The synthesis estimate of release 3.0 at
6.25 ns misses by 0.36 ns on ``m_axis_tready`` into the output register (in the run of the distributor's change alone,
on the distributor's word count); it adds no register stage there, because the layout meets these paths with its
repair (``runs/speed_grade.rst``).

Release 3.1: the crossing's handshake reset
-------------------------------------------

The mend of the crossing (commit ca40252) removes the launch register's hold flip-flop and moves the handshake's
resets onto one OR cell. Synthesis of commit 25aba8e in the recorded run of release 3.1 (``build/synth/units.txt``):
38,688 cells and 9,865 flip-flops, 38,680 cells and 37,129 logic cells in sign-off's count. Each engine takes 7,864
cells, the units outside the engines 7,232 (``edec_cfg_sync`` 1,662, ``edec_merger`` 2,471, ``edec_distributor`` 2,247,
``edec_regs`` 562, glue 290). The crossing itself changes by a few cells; the rest of the difference from release
3.0 comes from synthesis mapping the flat block anew, as above. Both figures stay over the 7,500 and 6,000 aimed at
and stay listed in the README. The synthesis estimate at 6.25 ns now misses by 0.65 ns, on a distributor path from
``read_pointer`` into ``words_left``; the layouts meet the clock at every level, the speed grade's included.
