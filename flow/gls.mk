# Gate-level checks of a database: scan shift, MBIST through the TAP, reset X

GLS_DB ?= $(BUILD)/6_final.odb
GLS_CHAINS ?= $(BUILD)/scan_chains_cts.txt
GLS_BUILD ?= $(BUILD)/gls
GLS_THREADS ?= 2

# For example MBIST_PLUSARGS=--plusarg=+mbist_fault=fakeram_256x64
MBIST_PLUSARGS ?=

.PHONY: gls-final scan-shift-final mbist-tap-final reset-x-final

gls-final: scan-shift-final mbist-tap-final reset-x-final

scan-shift-final:
	@test -f $(GLS_DB) || (echo "scan-shift-final: no database $(GLS_DB)"; false)
	python3 scripts/scan_shift_sim.py $(GLS_DB) $(GLS_CHAINS) --build $(GLS_BUILD)/scan_shift

mbist-tap-final:
	@test -f $(GLS_DB) || (echo "mbist-tap-final: no database $(GLS_DB)"; false)
	python3 scripts/mbist_tap_sim.py $(GLS_DB) --build $(GLS_BUILD)/mbist_tap --threads $(GLS_THREADS) $(MBIST_PLUSARGS)

reset-x-final:
	@test -f $(GLS_DB) || (echo "reset-x-final: no database $(GLS_DB)"; false)
	RESET_X_BUILD=$(GLS_BUILD)/reset_x scripts/reset_x_sim.sh $(GLS_DB)
