# sign-off of both levels from the committed sources: the tile to GDS and its views,
# then the top on those views, then the project's own checks
SIGNOFF_JOBS ?= 8

.PHONY: signoff signoff-tile signoff-top own-checks

signoff: signoff-tile signoff-top own-checks

signoff-tile: final abstract
	signoff run signoff/vbs_tile.toml -j $(SIGNOFF_JOBS) --record

signoff-top: final-top signoff-tile
	signoff run signoff/vbs_top.toml -j $(SIGNOFF_JOBS) --record
