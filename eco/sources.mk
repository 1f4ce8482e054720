# Release 1.3 and 1.4 sources

ECO_INPUTS = $(sort $(wildcard rtl/*.sv rtl/macro_models/*.v tb/* model/*.py model/*.rst) \
  $(shell find tests/cases -type f))

# release 1.3: the multicast coefficient write
ECO_COPY = build/eco
ECO_PATCHES = eco/rtl.patch eco/model.patch eco/bench.patch
ECO_OUTPUTS = $(ECO_COPY)/rtl/packet_parser.sv $(ECO_COPY)/tb/fce_tb.sv $(ECO_COPY)/model/fce_model.py \
  $(ECO_COPY)/tests/cases/multicast/expect.hex

# release 1.4: release 1.3 and the output FIFO's reset crossing
ECO2_COPY = build/eco2
ECO2_PATCHES = $(ECO_PATCHES) eco/restart_rtl.patch eco/restart_model.patch eco/restart_bench.patch
ECO2_OUTPUTS = $(ECO2_COPY)/rtl/output_fifo.sv $(ECO2_COPY)/tb/fce_tb.sv $(ECO2_COPY)/model/fce_model.py \
  $(ECO2_COPY)/tests/cases/multicast/expect.hex \
  $(ECO2_COPY)/tests/cases/reset_playout/events.txt $(ECO2_COPY)/tests/cases/reset_playout/tx.hex \
  $(ECO2_COPY)/tests/cases/reset_playout/expect.hex $(ECO2_COPY)/tests/cases/reset_playout/meta.txt \
  $(ECO2_COPY)/tests/cases/reset_playout/due.txt

.PHONY: eco-sources eco2-sources bench-eco

# Copy the frozen sources to $(1), apply patches $(2) and write every case
# again with the patched generator. The cases of release 1.2 must come out
# as they are committed, so the copy is compared with tests/cases, apart
# from the cases and files $(3) that the patches add.
ECO_SOURCES = rm -rf $(1)/rtl $(1)/tb $(1)/model $(1)/tests; mkdir -p $(1)/tests; \
  cp -r rtl tb model $(1)/; cp -r tests/cases $(1)/tests/; rm -rf $(1)/model/__pycache__; \
  for patch in $(2); do echo "$(4): applying $$patch"; \
    patch -p1 --no-backup-if-mismatch -d $(1) <$$patch; done; \
  python3 $(1)/model/gen_cases.py $(1)/tests/cases; \
  diff -r -q $(addprefix -x ,$(3)) tests/cases $(1)/tests/cases; \
  echo "$(4): the release 1.2 cases are unchanged"

eco-sources:
	$(call stage,eco-sources,$(ECO_INPUTS) $(ECO_PATCHES),$(ECO_OUTPUTS),\
	  $(call ECO_SOURCES,$(ECO_COPY),$(ECO_PATCHES),multicast,eco-sources))

# The generator of release 1.4 also writes due.txt beside every case with a
# reset fall.
eco2-sources:
	$(call stage,eco2-sources,$(ECO_INPUTS) $(ECO2_PATCHES),$(ECO2_OUTPUTS),\
	  $(call ECO_SOURCES,$(ECO2_COPY),$(ECO2_PATCHES),multicast reset_playout due.txt,eco2-sources))

# the benches of release 1.4, the released one, at both levels
bench-eco: eco2-sources
	signoff run signoff/fce_top_eco2.toml --only lock,design,bench --out build/bench-eco/fce_top_eco2
	signoff run signoff/fce_rx_eco.toml --only lock,design,bench --out build/bench-eco/fce_rx_eco
