# ---------------------------------------------------------------------------
# unit_clocks.py   clock targets of video out timed out of context
# ---------------------------------------------------------------------------
# A third above the system and video clocks, for nextpnr --pre-pack.

ctx.addClock("sys_clk", 166)
ctx.addClock("vid_clk", 99)
