First synthesis and sizing
==========================

The first synthesis of the whole RTL at LANES = 32 (engine at commit
c4605c1, top at 6c5dce2, slow corner, three flavours, registers kept) gave
the counts below.

==============  ===========  ======  ===================  ==========
Level           Cells        Flops   Standard cells um2   Macros um2
==============  ===========  ======  ===================  ==========
fec_engine      23,599       7,013   3,721.6              9,085.1
canberra_fec    6,608        2,704   1,165.9              5 SRAMs
==============  ===========  ======  ===================  ==========

The requirement estimates 21,000 cells per engine, and LANES moves the count
most. LANES = 32 gives 23,599, 12% above the estimate. 16 would halve the
lanes and the throughput (about 4.2 Gb/s per block) and 64 would double
both, so 32 is the value nearest the estimate. LANES therefore stays at 32, which is also the only
value that fits the macros of the requirement (256-bit processing words
over two 256x128 SRAMs a bank). The parameter is not built or tested at 16
or 64.

The top's own logic is 6,608 cells, about half the estimate of 13,000. No
logic was added to approach it. Placement then added repair and tie cells
(36,621 cells in the engine, 14,652 at the top), mainly buffers for the
100 ps transition limit and the reset and bus fanouts.

The outlines follow from these areas at 54% (engine) and 52% (top), as the
floorplan script computes them: 197.0 x 123.1 um and 577.6 x 361.0 um.
RTL freeze has not been declared, so these figures are not yet final.
