# the threshold-voltage stage at the top (flow/lib/vt_eco.tcl): modes in the order of their
# sessions, func last so that its figures are the stage's own
set vt_modes {shift fold func}

# the tail gates of the port buffers and the epoch's snapshot gate go to SLVT: as RVT ICGx1 they
# took 44 to 86 ps at SS, and their registers came late against the rest of the top. On
# top_clock_eco's routed database (func, after the stage's first swaps), the gates made SLVT moved
# port 9's tail registers 21.6 ps earlier at SS and took hold from -8.8 to +6.8 ps at SS and from
# -9.7 to -3.9 ps at FF (input paths into the tail registers, the epoch counters into their
# snapshot registers' scan inputs); the same swap on the gated trees' buffers took hold back to
# -6.1 and -8.9 ps. The head gates stay: made SLVT too (top_vt), they took port 15's head registers
# to 402.0 ps, the home's earliest sink, and its flat skew to 104.1 ps against 100 ps; a tail gate
# whose registers would leave the top registers' clock range keeps its flavour too (top_vt_skew:
# port 15's tail registers at 401.9 ps, skew 104.2 ps).
set vt_clock_cells {*u_tail_gate.u_icg u_epoch.u_snapshot_gate.u_icg}
