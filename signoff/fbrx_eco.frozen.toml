# written by eco/frozen.py from the log of the ECO stage
[frozen]
start = "build/flow/results/ihp-sg13g2/fbrx/eco/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
    # gates of 1.1 whose only reader was a changed read data register
    "u_regs/_1546_",
    "u_regs/_1545_",
    "u_regs/_1541_",
    "u_regs/_1542_",
    "u_regs/_1544_",
    "u_regs/_1536_",
    "u_regs/_1540_",
    "u_regs/_1534_",
    "u_regs/_1535_",
    "u_regs/_1539_",
    "u_regs/_1537_",
    "u_regs/_1538_",
    # new registers on clock leaves of 1.1, and new leaf buffers
    "gen_lane[0].u_lane/saturated_result$_DFF_PN0_",
    "gen_lane[1].u_lane/saturated_result$_DFF_PN0_",
    "gen_lane[2].u_lane/saturated_result$_DFF_PN0_",
    "u_pilot/saturated_sample$_DFF_PN0_",
    "u_regs/saturated$_DFF_PN0_",
]
reason = "release 1.2 patch: 12 gates replaced by the patched read logic are removed, and 5 new registers join the clock tree"

# The patch copies 78 cells and adds 6 repeaters and 0 clock leaf buffers,
# counted before placement. Its 161 fill cells removed and its diodes are not counted as changes.
[[goal]]
figure = "cells_added"
max = 126
