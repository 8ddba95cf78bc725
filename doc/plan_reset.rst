Both resets are synchronous and active low, because no ASAP7 scan flop has an
asynchronous reset. Only control state is reset: valid bits, the sequencer,
the forwarding registers, the accumulators, the AXI4-Lite state and the sticky
flags. Datapath registers are not reset.

The valid flops of the issue, load and result port registers take ``rst_n``
straight from its pin. Every later stage takes a copy of ``rst_n`` delayed by
exactly its own depth in the pipeline, made by a chain of flops. The lane
receives the depth-1 copy on its ``rst_n`` port and continues the chain
itself. A stage at depth d is therefore in reset at the edges k + d to
k + d + L - 1 for a reset sampled low at edges k to k + L - 1.

The copies make the reset travel down the pipeline behind the last transfer
accepted before it, and the release behind the first transfer accepted after
it. So a transfer accepted at the first edge after release meets logic that is
already out of reset (design review R9), and a micro-op accepted just before
the reset is not cut in half. Micro-ops already in flight keep moving through
the reset, but the result port register, which takes the pin, presents
nothing while ``rst_n`` is low. A micro-op accepted at edge k - 1 reaches the
result port register at edge k + 9, so a reset of 10 edges (k to k + 9) is the
shortest that clears everything in flight. The same figure holds from power-up
with any start state, because a stale valid bit at depth d is at most 10 - d
edges from the result port register. The testbench holds every reset for 16
edges.

Each port's logic depends on the other domain, so each reset also closes the
other domain's port (design review R10). The ``axi_clk`` side samples both
resets, so the AXI ready outputs are low after every ``axi_clk`` edge at which
``rst_n`` is low. The one access whose ready output rose at the last
``axi_clk`` edge before a core reset is still accepted at the reset's first
``axi_clk`` edge (interface specification, section AXI4-Lite slave). The
``clk`` side reads a register-domain flop set by ``axi_rst_n`` and keeps
``issue_stall`` high and the issue port closed while the register domain is in
reset. No synchronizer is needed, because the clocks are related.
