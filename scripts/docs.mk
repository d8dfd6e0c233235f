# PIN ORDER TABLE
# The table takes pin layers and positions from the final DEF. The DEF is read
# but is no prerequisite, so that asking for the table never starts the layout.

PNR_DIR ?= build/pnr
PYTHON_EXE ?= python3
PIN_ORDER_DEF ?= $(PNR_DIR)/final.def
PIN_ORDER_RST ?= doc/pin_order.rst

PIN_ORDER_TABLE = $(PYTHON_EXE) scripts/pin_order_table.py --csv flow/pin_order.csv \
	--def $(PIN_ORDER_DEF) --output $(PIN_ORDER_RST)

.PHONY: pin-order-table check-pin-order-table

pin-order-table:
	$(PIN_ORDER_TABLE)

check-pin-order-table:
	$(PIN_ORDER_TABLE) --check
