# MASK LIST
# Layers whose shapes differ between two GDS files, such as a released top and its metal-only change:
# make mask-list MASK_LIST_OLD=OLD.gds MASK_LIST_NEW=NEW.gds
MASK_LIST_PYTHON ?= $(or $(PYTHON_EXE),python3)
MASK_LIST_LAYERS ?= $(LAYOUT_PLATFORM)/KLayout/asap7.lyp

.PHONY: mask-list
mask-list:
	@[ -n "$(MASK_LIST_OLD)" ] && [ -n "$(MASK_LIST_NEW)" ] || \
	  { echo "mask list: give MASK_LIST_OLD and MASK_LIST_NEW"; exit 1; }
	$(MASK_LIST_PYTHON) flow/mask_list.py --threads $(THREADS) --layer-properties $(MASK_LIST_LAYERS) \
	  $(MASK_LIST_OLD) $(MASK_LIST_NEW)
