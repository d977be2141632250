# ==============================================================================
# place.mk: global placement settings of muskrat_tf
# ==============================================================================

# At the platform's density of 0.60 the band above the macro row was packed
# into blobs, and after clock-tree repair 12 bins of 10 um held over 80% of
# cells, which detailed routing could not clear on M2 (run r07). A lower
# target spreads the cells over the band and the macro channels, which are
# otherwise nearly empty.
export PLACE_DENSITY = 0.45
