=========================================
cts-1: designing the clock tree
=========================================

The tree is built in two parts. A trunk of BUFx12f buffers runs along one row
14 um below the north edge: a root under the ``clk`` pin, branch buffers at a
quarter and three quarters of the strip, and four taps at the middle of each
quarter. The tree builder then grows and balances the leaves.

First try. With the four taps, the 262 clock-gate outputs and the
configuration mux's output given to the builder as its nets, each net was
balanced on its own and the gated branches were not balanced against the
rest. Insertion at SS spread from 164 to 380 ps (217 ps of skew), hold repair
needed 7,153 buffers, and setup after repair was -98 ps
(``s_axis_tuser`` to ``u_ingress.lines_left[9]``).

Fix. The trunk is kept as built (``set_dont_touch`` on its cells and nets) and
the builder runs on the whole clock without a net list. It keeps the trunk and
balances all 12,842 sinks below the taps, gated branches included: insertion
275 to 297 ps, 22 ps of skew.

``cfg_clk``. The builder balances the 307 configuration flops through the
mux's ``clk`` input, which serves shift and capture, while ``cfg_clk`` reached
the other mux input straight from its pin: 147 ps of insertion against 273 ps
for ``clk`` at SS. ``flow/cts.tcl`` now measures both mux inputs at SS and puts
buffers in front of the ``cfg_clk`` input until they are within 8 ps (five
BUFx4, 118.8 ps to -1.5 ps). Both clocks then arrive at 273 and 268 ps at SS,
156 and 153 ps at FF.

=====================  ==========  ==========  ============
clock tree stage       setup (ps)   hold (ps)   hold buffers
=====================  ==========  ==========  ============
first try (net list)   -98         not met     7,153
trunk kept, balanced   +8.5        +10         2,870
=====================  ==========  ==========  ============

Figures are the layout tool's own timer with placement parasitics, not
sign-off.
