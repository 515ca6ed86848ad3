# The top's M7 supply pairs over the slices: one on each slice's vertical
# centre line, repeated SLICE_M7_PAIRS times a slice pitch (slice width plus
# channel). The slice's supply pins stand where they cross its M6 straps.
export SLICE_CHANNEL  = 11.88
export SLICE_M7_PAIRS = 33
