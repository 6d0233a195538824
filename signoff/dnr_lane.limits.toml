# Rumonge-DNR derivative dnr3, the transform lane hardened as a level of its own: the
# specification's sign-off limits. Its port budgets follow the top level's placement and are set
# in the project's configuration.
kind = "block"
kit = "asap7"

# Twice the lane's estimate of 23,000 cells
cells = 46000

# 1.0% of the 3% static drop, from the lane's supply pins; the top level takes 2.0%
[limits]
ir_drop_pct = 1

# Signals up to M7. The lane's own mesh on M8 carries its supply pins, and M9 is the top level's.
[routing]
top_layer = "M7"
top_supply_layer = "M8"

[power]
corner = "SS"

# Clock, functional mode: core_clk on the lane's clock port, behind the lane's gate
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.7092
uncertainty_ns = [0.010, 0.021]

# Clock, scan shift at 100 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.021]
