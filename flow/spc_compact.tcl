# OUTLINE
# 49 steps of 2.16 um high and 1.7 times that wide, the largest die of that
# grid within 85% of the release's area. The same cells and SRAMs fill 64.6%
# of the core at the floorplan.
set die_width 179.928
set die_height 105.84
set utilization_target 64.6

# BANK ARBITRATION REGION
# The central channel is 17.52 um high here, so the region is made wider to
# keep its area for the arbiter and the B revision's cells.
set arbiter_region_width 21.6

# CLOCK TREE
# The root buffers ahead of the register tree put the west SRAM channels'
# earliest tap about 96 ps ahead, so the sweep aims at the middle of the
# 60 to 100 ps window and takes later taps there.
set clock_balance 1
set sram_lead 80

# RUNS
set threads 7

# ROUTED SETUP
# The walker inputs' path into the write queue's parity came out 3.3 ps short
# at SS on the first routed layout, 5.2 ps under its global-route estimate.
set setup_vt_margin 10
