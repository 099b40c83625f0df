rtl/wcb_divider.sv
tests/unit/div_tb.sv
