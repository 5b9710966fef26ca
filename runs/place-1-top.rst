Reset path at the top's first placement
=======================================

The top's first placement (commit c4605c1, SS, ideal clocks) missed by
116 ps::

    Startpoint: rst_n (input port)
    Endpoint: dec_valid (output port clocked by core_clk)
       ... 327.64 v _07359_/Y (OA222x2_ASAP7_75t_SL)
       ... 666.02 ^ dec_valid (out)
                               -116.02   slack (VIOLATED)
    Startpoint: rst_n (input port)
    Endpoint: llr_ready (output port clocked by core_clk)
                               -113.46   slack (VIOLATED)

The path ran from ``rst_n`` through the test-mode bypass of the reset
synchronizer, which synthesis had merged into an OA222, and then over the
2,600-load reset net to the port gates. Case analysis of ``test_mode`` does
not remove an arc through such a gate, so the bound on ``rst_n`` timed a
path that cannot occur in functional mode, and the port gates also sat at
the far end of the largest net of the level.

The fix was in the RTL (commit 6c5dce2). The bypass now selects the D input
of the synchronizer's second stage, so no combinational path leaves
``rst_n``. The reset is registered once more for its fanout, and the port
gates take the AND of the last synchronizer stage and that register, two
flops beside the ports. The ports close a cycle before the logic enters
reset and open only once it has left, which keeps the rule that no port
accepts a transfer while its logic is in reset.

=======  ==========  ==========  ===========
Run      WNS (ps)    TNS (ps)    Cells
=======  ==========  ==========  ===========
place-1  -116.0      -439.6      14,236
place-2  +36.5       0           14,652
=======  ==========  ==========  ===========

The bench passed all twelve runs after the change. Nothing here was
checked with a clock tree or after routing.
