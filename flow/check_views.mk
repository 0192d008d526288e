.PHONY: check-views

# the hand-off views, their constraints included, read back as chip integration reads them, against flat timing of
# the final layout
check-views: $(CHECKED)/views.stamp
	python3 scripts/check_views.py --views $(CHECKED)/views --layout $(CHECKED)/finish/$(TOP).odb --approved $(APPROVED) \
	  --macro-liberty '$(KIT)/sg13g2_sram/lib/$(MACRO)_{}.lib' --corners "$(VIEW_CORNERS)" \
	  --limits signoff/$(TOP).limits.toml --tech-lef $(TECH_LEF) --cell-lef $(CELL_LEF) --top $(TOP) \
	  --tool "$(LAYOUT)" --threads $(THREADS) --work $(CHECKED)/check_views
