First synthesis of both levels
==============================

The full RTL at ``LANES = 2`` was synthesized at the slow corner (SS, 0.63 V,
100 C) with RVT, LVT and SLVT cells, before any scan swap.

=========  ======  ==================  =====  ======  ====  ===========
level      cells   cell area (um2)     flops  SRAMs   SLVT  planned
=========  ======  ==================  =====  ======  ====  ===========
antenna    31,449  4,591               6,744  13      15.8  68,000
demap      57,050  8,319               10,693 4       11.9  35,000
=========  ======  ==================  =====  ======  ====  ===========

The partition is about half its estimate and the top about 60% over it.
Neither comes near the roughly 110,000 synthesized cells that a sign-off run
fits on this machine, and both stay under 1.5 times the locked planned sizes
(136,000 and 70,000). ``LANES`` therefore stays at 2: at one lane the
partition would move further from its planned size and the block would miss
the throughput target.

The top is larger than planned mainly because of the LLR unit (about 21,000
cells, eight products per lane) and the DMRS generator (about 11,000 cells,
32 sequence states of 62 bits with their jump-ahead stages).
