# ---------------------------------------------------------------------------
# views.mk  Hand-off views of the routed block and their checks
# ---------------------------------------------------------------------------

.PHONY: pin-order

# ---------------------------------------------------------------------------
# Pin order
# ---------------------------------------------------------------------------

PIN_ORDER := views/pin_order.csv

# The pin order is committed; this writes it again from the documents
pin-order:
	python3 views/pin_order.py --output $(PIN_ORDER)
