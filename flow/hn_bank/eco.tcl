# the bank's timing round on its routed database: setup at SS, hold at FF
# the full detailed route after the round moved repaired paths by up to 8.6 ps (bank_budget:
# +6.0 ps after the round, -2.6 ps in the final stage's report, -1.9 ps at sign-off on two
# request inputs)
set ::flow::eco_setup_margin 10

# flat timing at the top reads a block's hold 4 to 6 ps worse than the block alone
set ::flow::eco_hold_margin 5
