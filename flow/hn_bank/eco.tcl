# the bank's timing round on its routed database: setup at SS, hold at FF
# the full detailed route after the round moved repaired paths by up to 3.6 ps (run bank_eco)
set ::flow::eco_setup_margin 6

# flat timing at the top reads a block's hold 4 to 6 ps worse than the block alone
set ::flow::eco_hold_margin 5
