# Partition outlines

# Core sizes in um, on the site and row grid, and the margin from core to die on every side.
# Each core holds the final revision's routed content (cells, taps and macros, without fill)
# at 62% (accumulator) or 60% (ranker). The heights stay as the link pins and the channel
# fix them; the widths take the rest, in whole sites of 0.054 um:
#   accumulator: 63.2% of 148.554 x 120.15 um routed in run 18 = 11,280 um2; / 0.62 = 18,194 um2;
#                / 120.15 um = 151.43 um -> 2,804 sites = 151.416 um (62.0%, die 18,784 um2)
#   ranker:      59.5% of 130.626 x 254.07 um routed in run 4 = 19,747 um2; / 0.60 = 32,912 um2;
#                / 254.07 um = 129.54 um -> 2,399 sites = 129.546 um (60.0%, die 33,747 um2)
CORE_MARGIN := 1.08
ACCUMULATOR_CORE_WIDTH := 151.416
ACCUMULATOR_CORE_HEIGHT := 120.15

# The ranker spans both rows of accumulators and the channel between them. The channel puts
# the top row's link pins an exact number of M4 tracks above the bottom row's.
CHANNEL := 11.61
RANKER_CORE_WIDTH := 129.546
RANKER_CORE_HEIGHT := $(shell echo "2 * ($(ACCUMULATOR_CORE_HEIGHT) + 2 * $(CORE_MARGIN)) + $(CHANNEL) - 2 * $(CORE_MARGIN)" | bc)

# Band of an accumulator's ranker-facing edge that holds the link pins, in um from the die's
# bottom; it ends below the histogram banks on the north edge.
LINK_PIN_BAND := 2.0 $(shell echo "$(ACCUMULATOR_CORE_HEIGHT) + $(CORE_MARGIN) - 33.6 - 3.0" | bc)
ACCUMULATOR_DIE_HEIGHT := $(shell echo "$(ACCUMULATOR_CORE_HEIGHT) + 2 * $(CORE_MARGIN)" | bc)
