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
The block stays at three engines in this release, because the top-level bench's expected decisions per engine are
written for three. The four-engine estimate misses the clock on the path from the arithmetic decoder's interval
through the renormalizing shift into the unstuffer's fill count, which the three- and five-engine runs meet; the
estimate of a single path moves by 0.1 to 0.2 ns between runs, and a four-engine layout would have to show whether it
holds.
