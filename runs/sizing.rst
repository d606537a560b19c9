Sizing: the first full-size synthesis
=====================================

The plan sets NUM_ENGINES between 3 and 5 at the first synthesis, to come nearest 33,000 cells. Synthesis ran on the
full RTL at the slow corner with the unit hierarchy kept, so cells can be counted per unit
(``build/synth/units.txt``, written by ``scripts/unit_cells.py``).

Four engines
------------

RTL at commit 88df63d, NUM_ENGINES = 4: 63,983 cells and 11,670 flip-flops, of which 13,211 cells and 2,180
flip-flops in each engine. The same RTL gave 46,619 cells with three engines and 75,260 with five.

=================  ============  =====  ==========
unit               plan (cells)  cells  flip-flops
=================  ============  =====  ==========
edec_engine        6,500         13,211 2,180
edec_bitmap        1,400         3,836  560
edec_ctx_table     600           3,518  661
edec_unstuff       700           1,620  171
edec_inbuf         500           1,559  299
edec_packer        300           1,027  213
edec_mqdec         1,800         742    32
edec_sequencer     300           346    62
edec_ctxsel        900           333    30
edec_merger        1,500         4,810  1,115
edec_cfg_sync      400           3,294  1,015
edec_distributor   2,000         2,217  508
=================  ============  =====  ==========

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
