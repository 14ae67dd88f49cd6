# Placed cells by kind

CENSUS_STAGES := 4_3_place 5_cts 6_1_global_route final

.PHONY: census test-count-placed
census: census-bin_lane census-caribou_bin

# List each stage's database with the router's shell, then count the listings
# The databases are read as they stand: a missing stage fails, and nothing is rebuilt.
census-%:
	@mkdir -p $(BUILD)/$*/layout/census
	@for stage in $(CENSUS_STAGES); do \
	  odb=$(BUILD)/$*/layout/$$stage.odb; \
	  test -s $$odb || { echo "census: $$odb is missing"; exit 1; }; \
	  echo "census: $* $$stage"; \
	  PLACED_ODB=$$odb PLACED_LISTING=$(BUILD)/$*/layout/census/$$stage.tsv \
	    laypnr -threads $(THREADS) -exit scripts/placed_cells.tcl > $(BUILD)/$*/layout/census/$$stage.log 2>&1 \
	    || { tail -20 $(BUILD)/$*/layout/census/$$stage.log; exit 1; }; \
	done
	@python3 scripts/count_placed.py --level $* --netlist $(LAYOUT_NETLIST_$*) \
	  $(foreach stage,$(CENSUS_STAGES),--listing $(BUILD)/$*/layout/census/$(stage).tsv) \
	  > $(BUILD)/$*/layout/census/cells.rst
	@cat $(BUILD)/$*/layout/census/cells.rst
