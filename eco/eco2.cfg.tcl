# ECO 2's settings for each level

# Setup slack at SS, in ps (the kit's time unit), that every path through a swapped cell
# keeps: release 1.2's worst at sign-off (partition +12.4 ps, top +25.5 ps)
# plus the flow's setup margin of 10 ps, and 3 ps for the difference between
# the flow's extraction and sign-off's.
set eco2_setup_floor {pimc_branch 25.4 pimc_top 38.5}

# Hold slack at FF, in ps, that every path through a swap keeps: the
# flow's hold margin.
set eco2_hold_floor {pimc_branch 10.0 pimc_top 10.0}

# The clock-generation group of each level: the clock select, the core
# clock's root with its replica, the divider and its flops, and the phase
# counter. Left out as well: cells named clock_* (the flow's trees, trunks
# and spine), every cell whose output carries a clock, and every cell on a
# net of the group, such as the inverters that synthesis names without a
# module between the divider flops and the clock muxes, which lie on the
# divided clocks' source paths (a first dry run swapped one).
set eco2_keep {
  pimc_branch {u_core_root.* u_divider.* u_phase.*}
  pimc_top {u_clock.u_clk_sel.* u_clock.u_core_root.* u_clock.u_divider.* u_clock.u_phase.*}
}

# Clock leaves: instance pattern, the leaf buffer as built, the smaller
# drive, and the bound in ps on the clock slew at the leaf's registers at SS
# (sign-off's limit is 60 ps at TT; release 1.2 has 31.2 ps at worst there).
set eco2_leaf {
  pimc_branch {clock_leaf_* BUFx12_ASAP7_75t_L BUFx6f_ASAP7_75t_L 45.0}
}

# Whether a level's registers keep their masters. A register's swap lowers
# its clock pin's load, and with it its leaf's delay, and the port budgets
# count from the clocks' mean arrival at the level's registers. At the top,
# whose port paths hold +0.7 ps in shift at FF, a first dry run that swapped
# registers moved that reference and left 0.678 ps against release 1.2's
# 0.716 ps; the top's registers therefore keep their masters.
set eco2_keep_registers {pimc_branch 0 pimc_top 1}
