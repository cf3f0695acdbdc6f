# sign-off of both levels from the committed sources: the tile to GDS and its views,
# then the top on those views, then the project's own checks
SIGNOFF_JOBS ?= 8

.PHONY: signoff signoff-tile signoff-top own-checks flat-checks

# a failing level is noted and the rest still runs; the target fails at the end
signoff: signoff-tile signoff-top own-checks flat-checks
	@if [ -e build/signoff/failed ]; then cat build/signoff/failed; exit 1; fi

signoff-tile: final abstract
	mkdir -p build/signoff && rm -f build/signoff/failed
	signoff run signoff/vbs_tile.toml -j $(SIGNOFF_JOBS) --record || echo "vbs_tile: signoff run failed" >> build/signoff/failed

signoff-top: final-top signoff-tile
	signoff run signoff/vbs_top.toml -j $(SIGNOFF_JOBS) --record || echo "vbs_top: signoff run failed" >> build/signoff/failed

OWN_CHECKS = clock-report scan-flush-tile scan-flush-top four-state-final check-final flat-accumulators

# each check keeps going past a failing part (flat timing's SS corner, say), so that
# every part of it runs and reports
own-checks: final-top
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory -k $$check || echo "$$check failed" >> build/signoff/failed; done

# flat timing counts the port budgets from the reference registers that the top's sign-off
# resolved, so it follows that run
flat-checks: signoff-top
	$(MAKE) --no-print-directory -k flat-timing || echo "flat-timing failed" >> build/signoff/failed

# the project's own checks on the routed levels
CLOCK_REPORT = $(OPENROAD) scripts/clock_report.tcl
CLOCK_ENV = PLATFORM_DIR=$(PLATFORM_DIR) THREADS=4 SRAM_LIB=$(SRAM_LIB) TILE_LIB=build/vbs_tile/abstract/vbs_tile_SS.lib

.PHONY: clock-report clock-report-fault

clock-report:
	mkdir -p build/checks/clock
	for corner in SS FF; do \
	  $(CLOCK_ENV) LIB_DIR=build/vbs_tile/lib LEVEL=tile CORNER=$$corner DB=build/vbs_tile/6_final.odb \
	    SPEF=build/vbs_tile/6_final.spef SDC=constraints/vbs_tile_func.sdc REPORT=build/checks/clock/tile_$$corner.rpt \
	    $(CLOCK_REPORT) || exit 1; \
	  $(CLOCK_ENV) LIB_DIR=build/vbs_top/lib LEVEL=top CORNER=$$corner DB=build/vbs_top/6_final.odb \
	    SPEF=build/vbs_top/6_final.spef SDC=constraints/vbs_top_func.sdc REPORT=build/checks/clock/top_$$corner.rpt \
	    $(CLOCK_REPORT) || exit 1; \
	done

# the top's tree before its registers are aligned to the tiles must fail
clock-report-fault:
	mkdir -p build/checks/clock
	! $(CLOCK_ENV) LIB_DIR=build/vbs_top/lib LEVEL=top CORNER=SS DB=build/vbs_top/4_0_tree.odb SPEF= \
	    SDC=constraints/vbs_top_func.sdc REPORT=build/checks/clock/top_unaligned.rpt $(CLOCK_REPORT)
