# Power of release 2.0's layouts in the workload's traffic window, at both
# grades: the baseline of the power bars. Release 2.1's tree, which builds
# 2.0's layouts to the byte before its change of the top's metal, is
# exported into the build folder and made there for those layouts alone.
# With its stage stamps equal nothing is rebuilt, and the layouts keep the
# release's digests. Each of 2.0's four sign-off configurations is then run
# for its power and drop alone, from a configuration that includes 2.0's own
# and adds the window that the workload run prints. The tile runs before the
# top of its grade, since the top counts the tile's power from the tile's
# report.
POWER20_DIR = build/power20
POWER20_SRC = $(POWER20_DIR)/src
POWER20_BUILD = $(POWER20_SRC)/build
POWER20_COMMIT = d928406
POWER20_THREADS = 8
POWER20_JOBS = 4
# the checks of each run: the power, and the drop of both rails at that power
POWER20_CHECKS = power,ir
# a build folder holding 2.0's xtc_tile and adair_xtc, copied in once
POWER20_SEED ?=

# digests of release 2.0's final layouts, from its release record
POWER20_DIGESTS = \
  9d49f9e70c222d060193671f32854e4f8736e46a513b69bf2a7ed5b293d313a1 build/xtc_tile/final.def \
  1157673c1c9c3fb8358d88dc13fa5050297b5be172dff922a20919c16b6de314 build/xtc_tile/final.gds \
  ea65a014f29ea841235875cbc1113766c0b9ee68d58810eb2510abf9bdf822db build/adair_xtc/final.def \
  340d24405a83de55c4c79a766bb8297e8f5d9024658ba3dbf9709c3772e34dd6 build/adair_xtc/final.gds

# $(call power20_digest_check,ROOT)
power20_digest_check = printf '%s  %s\n' $(POWER20_DIGESTS) | (cd $(1) && sha256sum --strict -c -) || \
  { echo "FAIL power baseline: $(1) does not hold release 2.0's layouts"; false; }

POWER_WINDOW_FROM = workload_from_ns
POWER_WINDOW_TO = workload_to_ns
POWER20_NAMES = xtc_tile adair_xtc xtc_tile_1200 adair_xtc_1200

.PHONY: power20_layouts power20_signoff

power20_layouts:
	mkdir -p $(POWER20_SRC)
	find $(POWER20_SRC) -mindepth 1 -maxdepth 1 ! -name build -exec rm -rf {} +
	git archive $(POWER20_COMMIT) | tar -x -C $(POWER20_SRC)
	git log -1 --format='%h %s' $(POWER20_COMMIT) | cut -c1-60
	$(if $(POWER20_SEED),test -d $(POWER20_BUILD)/xtc_tile || { mkdir -p $(POWER20_BUILD) && \
	  cp -a $(POWER20_SEED)/xtc_tile $(POWER20_SEED)/adair_xtc $(POWER20_BUILD)/; })
	if ls $(POWER20_BUILD)/*/stamps/*.sha > /dev/null 2>&1; then \
	  (cd $(POWER20_SRC) && cat build/*/stamps/*.sha | sha256sum --quiet -c -) || \
	  { echo "FAIL power baseline: a stage input under $(POWER20_SRC) differs from its stamp"; false; }; fi
	$(MAKE) --no-print-directory -C $(POWER20_SRC) -j 2 THREADS=$(POWER20_THREADS) tile_gds tile_views top_gds top_views
	$(call power20_digest_check,$(POWER20_SRC))

# $(call power20_run,NAME[,TILE]): 2.0's configuration NAME with the traffic
# window. A run of power alone ends PARTIAL, and the top takes a tile's power
# only from a passing run of its own, so a top is given its tile run's
# figure.
power20_tile_mw = $$($(PYTHON) -c 'import json,sys; print(json.load(open(sys.argv[1]))["figures"]["power_mw"])' \
  $(POWER20_BUILD)/signoff/$(1)/report.json)
power20_run = (printf '%s\n' 'include = ["signoff/$(1).toml"]' 'name = "$(1)"' '[power]' \
  'from_ns = "$(POWER_WINDOW_FROM)"' 'to_ns = "$(POWER_WINDOW_TO)"' \
  $(if $(2),"macro_mw.xtc_tile = $(call power20_tile_mw,$(2))") > $(POWER20_SRC)/signoff/$(1).window.toml && \
  cd $(POWER20_SRC) && $(SIGNOFF) run signoff/$(1).window.toml --only $(POWER20_CHECKS) -j $(POWER20_JOBS) \
  --out build/signoff/$(1) > build/signoff/$(1).log 2>&1; status=$$?; tail -n 4 build/signoff/$(1).log; \
  test $$status = 0)

# the two grades side by side, each tile before its top
.PHONY: power20_grade_1062 power20_grade_1200 power20_tops
power20_signoff: power20_layouts
	mkdir -p $(POWER20_BUILD)/signoff
	$(MAKE) --no-print-directory -j 2 power20_grade_1062 power20_grade_1200

power20_grade_1062:
	$(call power20_run,xtc_tile)
	$(MAKE) --no-print-directory power20_top_1062

power20_grade_1200:
	$(call power20_run,xtc_tile_1200)
	$(MAKE) --no-print-directory power20_top_1200

# the tops alone, after the tiles' runs
power20_tops: power20_layouts
	$(MAKE) --no-print-directory -j 2 power20_top_1062 power20_top_1200

.PHONY: power20_top_1062 power20_top_1200
power20_top_1062:
	$(call power20_run,adair_xtc,xtc_tile)

power20_top_1200:
	$(call power20_run,adair_xtc_1200,xtc_tile_1200)
