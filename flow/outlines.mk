# Partition outlines

# Core sizes in um, on the site and row grid, and the margin from core to die on every side.
# Each core holds the final revision's synthesized cell area grown by 25% for scan, repair,
# clock tree and hold buffers, with taps and macros, at 62% (accumulator) or 60% (ranker).
CORE_MARGIN := 1.08
ACCUMULATOR_CORE_WIDTH := 148.554
ACCUMULATOR_CORE_HEIGHT := 120.15

# The ranker spans both rows of accumulators and the channel between them. The channel puts
# the top row's link pins an exact number of M4 tracks above the bottom row's.
CHANNEL := 11.61
RANKER_CORE_WIDTH := 130.626
RANKER_CORE_HEIGHT := $(shell echo "2 * ($(ACCUMULATOR_CORE_HEIGHT) + 2 * $(CORE_MARGIN)) + $(CHANNEL) - 2 * $(CORE_MARGIN)" | bc)

# Band of an accumulator's ranker-facing edge that holds the link pins, in um from the die's
# bottom; it ends below the histogram banks on the north edge.
LINK_PIN_BAND := 2.0 $(shell echo "$(ACCUMULATOR_CORE_HEIGHT) + $(CORE_MARGIN) - 33.6 - 3.0" | bc)
ACCUMULATOR_DIE_HEIGHT := $(shell echo "$(ACCUMULATOR_CORE_HEIGHT) + 2 * $(CORE_MARGIN)" | bc)
