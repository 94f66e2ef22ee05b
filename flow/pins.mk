# Pin order of irt_top for the station owner

PINS_ODB ?= build/top/results/asap7/irt_top/base/6_final.odb
PINS_CSV ?= doc/irt_top_pins.csv
PINS_DIR ?= build/pins
PINS_RUN = openroad -python -no_init -exit scripts/pin_order.py

.PHONY: pin-order pin-order-check pin-order-check-bad

pin-order:
	$(PINS_RUN) $(PINS_ODB) $(PINS_CSV)

pin-order-check:
	$(PINS_RUN) --check $(PINS_ODB) $(PINS_CSV)

# The committed table with hdr_tag[0] and hdr_tag[1] swapped must fail the
# check on both pins
pin-order-check-bad:
	@mkdir -p $(PINS_DIR)
	sed -e 's/^hdr_tag\[0\],/SWAPPED,/' -e 's/^hdr_tag\[1\],/hdr_tag[0],/' -e 's/^SWAPPED,/hdr_tag[1],/' \
	  $(PINS_CSV) > $(PINS_DIR)/pins_swapped.csv
	@if cmp -s $(PINS_CSV) $(PINS_DIR)/pins_swapped.csv; then \
	  echo "hdr_tag[0] and hdr_tag[1] were not found in $(PINS_CSV)"; exit 1; \
	fi
	@if $(PINS_RUN) --check $(PINS_ODB) $(PINS_DIR)/pins_swapped.csv > $(PINS_DIR)/check_swapped.log 2>&1; then \
	  echo "the pin check passed the table with two pins swapped"; exit 1; \
	fi
	@grep '^PINS \(DIFF\|FAIL\)' $(PINS_DIR)/check_swapped.log
	@grep -q '^PINS DIFF hdr_tag\[0\]: ' $(PINS_DIR)/check_swapped.log && \
	  grep -q '^PINS DIFF hdr_tag\[1\]: ' $(PINS_DIR)/check_swapped.log && \
	  test $$(grep -c '^PINS DIFF' $(PINS_DIR)/check_swapped.log) -eq 2 || \
	  { echo "the pin check did not fail on exactly the two swapped pins"; exit 1; }
	@echo "the pin check failed on the table with hdr_tag[0] and hdr_tag[1] swapped, as it must"
