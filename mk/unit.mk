# ----------------------------------------------------------------------------
# unit.mk : decoder-array unit test
# ----------------------------------------------------------------------------

UNIT_DIR     := $(BUILD)/unit
DECODER_RTL  := $(addprefix rtl/lane/,pcs_gf_pkg.sv pcs_gf_inverse.sv pcs_gf_position.sv \
                  pcs_syndrome.sv pcs_locator.sv pcs_magnitude.sv pcs_fec_decoder.sv)

.PHONY: unit-decoder unit-vectors

unit-vectors:
	$(PYTHON) tb/unit/gen_decoder_vectors.py

unit-decoder:
	@mkdir -p $(UNIT_DIR)
	verilator --binary --timing -j 2 --top-module decoder_unit_tb -Mdir $(UNIT_DIR)/obj \
	  $(DECODER_RTL) tb/unit/decoder_unit_tb.sv > $(UNIT_DIR)/build.log 2>&1 \
	  || { tail -20 $(UNIT_DIR)/build.log; exit 1; }
	$(UNIT_DIR)/obj/Vdecoder_unit_tb +vectors=tests/cases/unit_decoder > $(UNIT_DIR)/run.log 2>&1; status=$$?; grep -E "PASS|FAIL" $(UNIT_DIR)/run.log | tail -2; exit $$status
