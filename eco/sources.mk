# Release 1.3 and 1.4 sources

ECO_COPY = build/eco
ECO_PATCHES = eco/rtl.patch eco/model.patch eco/bench.patch \
  eco/restart_rtl.patch eco/restart_model.patch eco/restart_bench.patch
ECO_INPUTS = $(sort $(wildcard rtl/*.sv rtl/macro_models/*.v tb/* model/*.py model/*.rst) \
  $(shell find tests/cases -type f)) $(ECO_PATCHES)
ECO_OUTPUTS = $(ECO_COPY)/rtl/packet_parser.sv $(ECO_COPY)/tb/fce_tb.sv $(ECO_COPY)/model/fce_model.py \
  $(ECO_COPY)/tests/cases/multicast/expect.hex \
  $(ECO_COPY)/tests/cases/reset_playout/events.txt $(ECO_COPY)/tests/cases/reset_playout/tx.hex \
  $(ECO_COPY)/tests/cases/reset_playout/expect.hex $(ECO_COPY)/tests/cases/reset_playout/meta.txt \
  $(ECO_COPY)/tests/cases/reset_playout/due.txt

.PHONY: eco-sources bench-eco

# Copy the frozen sources, patch the copies and write every case again with
# the patched generator. The cases of release 1.2 must come out as they are
# committed, so the copy is compared with tests/cases, apart from the new
# cases and the due.txt that the generator now writes beside every case
# with a reset fall.
eco-sources:
	$(call stage,eco-sources,$(ECO_INPUTS),$(ECO_OUTPUTS),\
	  rm -rf $(ECO_COPY)/rtl $(ECO_COPY)/tb $(ECO_COPY)/model $(ECO_COPY)/tests; mkdir -p $(ECO_COPY)/tests; \
	  cp -r rtl tb model $(ECO_COPY)/; cp -r tests/cases $(ECO_COPY)/tests/; rm -rf $(ECO_COPY)/model/__pycache__; \
	  for patch in $(ECO_PATCHES); do echo "eco-sources: applying $$patch"; \
	    patch -p1 --no-backup-if-mismatch -d $(ECO_COPY) <$$patch; done; \
	  python3 $(ECO_COPY)/model/gen_cases.py $(ECO_COPY)/tests/cases; \
	  diff -r -q -x multicast -x reset_playout -x due.txt tests/cases $(ECO_COPY)/tests/cases; \
	  echo "eco-sources: the release 1.2 cases are unchanged")

bench-eco: eco-sources
	signoff run signoff/fce_rx_eco.toml --only lock,design,bench --out build/bench-eco/fce_rx_eco
	signoff run signoff/fce_top_eco.toml --only lock,design,bench --out build/bench-eco/fce_top_eco
