# Layout maps

# MAP_DEF names the routed layout to map, by default the final one of the
# block. The ECO's layout is mapped with MAP_DEF=$(ECO_LAYOUT_DIR)/final.def,
# and its maps then go to its own folder. The old maps are removed first, so
# that a failed run leaves none behind.
MAP_DEF ?= $(LAYOUT_DIR)/final.def
MAP_DIR ?= $(dir $(MAP_DEF))maps
MAP_LEFS := --tech-lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)
MAP_PYTHON := openroad -python -no_init -no_splash -exit

.PHONY: congestion-map unit-map

# Track use by tile and layer
congestion-map: $(MAP_DEF)
	@mkdir -p $(MAP_DIR) && rm -f $(MAP_DIR)/congestion_map.txt $(MAP_DIR)/congestion_map.png
	$(MAP_PYTHON) scripts/congestion_map.py --def $< $(MAP_LEFS) \
	  --report $(MAP_DIR)/congestion_map.txt --picture $(MAP_DIR)/congestion_map.png 2>&1 \
	  | tee $(MAP_DIR)/congestion_map.log

# Cells by unit
unit-map: $(MAP_DEF)
	@mkdir -p $(MAP_DIR) && rm -f $(MAP_DIR)/unit_map.txt $(MAP_DIR)/unit_map.png
	$(MAP_PYTHON) scripts/unit_map.py --def $< $(MAP_LEFS) \
	  --report $(MAP_DIR)/unit_map.txt --picture $(MAP_DIR)/unit_map.png 2>&1 \
	  | tee $(MAP_DIR)/unit_map.log
