# Earlier releases, rebuilt from their own commits
#
# Release 1.1 is rebuilt and signed off from the commit that holds its design files, with that
# commit's own scripts, constraints and sign-off configurations, in a clone of this repository
# under $(RELEASE_1_1)/tree. Its build folder is that clone's build/, so nothing of the current
# tree's build is read or written. Its `make signoff` lays out and signs off release 1.0's bank and
# top and then release 1.1's top, and its `make handoff` builds release 1.0's and 1.1's hand-offs.
# The verdict lines of every sign-off run are collected in $(RELEASE_1_1)/verdicts.txt.

RELEASE_1_1_COMMIT := 8665cc55b521d8876b6f5cd9daf5dc004ef47c87
RELEASE_1_1 := $(BUILD)/release-1.1
RELEASE_1_1_TREE := $(RELEASE_1_1)/tree
RELEASE_1_1_HANDOFF := $(RELEASE_1_1_TREE)/build/handoff

.PHONY: release-1.1 release-1.1-tree release-1.1-verdicts

# A clone at the release commit, checked to be unmodified
release-1.1-tree:
	@mkdir -p $(RELEASE_1_1)
	@if [ ! -d $(RELEASE_1_1_TREE)/.git ]; then \
		rm -rf $(RELEASE_1_1_TREE) && \
		git clone --quiet --no-checkout "$$(git rev-parse --show-toplevel)" $(RELEASE_1_1_TREE) && \
		git -C $(RELEASE_1_1_TREE) checkout --quiet --detach $(RELEASE_1_1_COMMIT) || \
		{ echo "release 1.1: commit $(RELEASE_1_1_COMMIT) is not in this repository"; exit 1; }; fi
	@test "$$(git -C $(RELEASE_1_1_TREE) rev-parse HEAD)" = $(RELEASE_1_1_COMMIT) || \
		{ echo "release 1.1: $(RELEASE_1_1_TREE) is not at $(RELEASE_1_1_COMMIT)"; exit 1; }
	@test -z "$$(git -C $(RELEASE_1_1_TREE) status --porcelain --untracked-files=no)" || \
		{ echo "release 1.1: $(RELEASE_1_1_TREE) has local changes"; exit 1; }
	@echo "== release 1.1 tree at $(RELEASE_1_1_COMMIT) in $(RELEASE_1_1_TREE)"

# Sign-off and hand-off of release 1.1 (and 1.0), with the release bars of each level
release-1.1: release-1.1-tree
	@echo "== release 1.1 sign-off, log in $(RELEASE_1_1)/signoff.log"
	@cd $(RELEASE_1_1_TREE) && THREADS=$(THREADS) scripts/run-signoff > ../signoff.log 2>&1; \
		status=$$?; tail -n 12 ../signoff.log; exit $$status
	@echo "== release 1.1 hand-off, log in $(RELEASE_1_1)/handoff.log"
	@cd $(RELEASE_1_1_TREE) && $(MAKE) --no-print-directory THREADS=$(THREADS) handoff > ../handoff.log 2>&1; \
		status=$$?; tail -n 12 ../handoff.log; exit $$status
	@echo "== release 1.1 release bars, logs in $(RELEASE_1_1)"
	@cd $(RELEASE_1_1_TREE) && for name in lke_bank lke_top lke_top_eco; do \
		signoff run signoff/$$name.toml --release --out build/signoff/release-$$name > ../release-$$name.log 2>&1; \
		done; true
	@$(MAKE) --no-print-directory release-1.1-verdicts

# Verdict lines of the six sign-off runs, every one of which must be SIGNOFF PASS
release-1.1-verdicts:
	@cd $(RELEASE_1_1_TREE) && for log in build/signoff/lke_bank.log build/signoff/lke_top.log \
		build/signoff/lke_top_eco.log ../release-lke_bank.log ../release-lke_top.log ../release-lke_top_eco.log; do \
		echo "$$log: $$(grep '^SIGNOFF' $$log || echo 'no verdict')"; done | tee ../verdicts.txt
	@test $$(grep -c ': SIGNOFF PASS ' $(RELEASE_1_1)/verdicts.txt) -eq 6 || \
		{ echo "release 1.1: not every verdict is SIGNOFF PASS"; exit 1; }
	@echo "release 1.1: signed off again from $(RELEASE_1_1_COMMIT)"

# Release 2.1 (and 2.0), rebuilt the same way from commit 8a42c7e in a clone under $(RELEASE_2_1)/tree.
# Its `make signoff` lays out and signs off release 2.0's bank and top, makes release 2.1's changes on
# them and signs those off, then runs the own checks of both releases. Its `make handoff` builds release
# 2.0's hand-off first and compares it with release 1.1's only where that hand-off already stands in the
# clone's build/release-1.1/tree, so the commit's own release-1.1-tree target and that tree's own
# `make handoff` build it there first. Each of the four levels then gets `signoff run --release`.

RELEASE_2_1_COMMIT := 8a42c7e89468cbbb0dd8e2296ae7ebdad871079a
RELEASE_2_1 := $(BUILD)/release-2.1
RELEASE_2_1_TREE := $(RELEASE_2_1)/tree
RELEASE_2_1_LEVELS := lke_bank lke_top lke_bank_eco lke_top_eco

.PHONY: release-2.1 release-2.1-clone release-2.1-handoff-1.1 release-2.1-verdicts

# A clone at the release commit, checked to be unmodified
# That commit's make handoff writes doc/pin_order.rst again from release 2.1's levels, and its header
# line then names their DEF files where the committed one names release 2.0's. The clone passes with
# that line changed alone, because the pin tables below it must still be the committed ones.
release-2.1-clone:
	@mkdir -p $(RELEASE_2_1)
	@if [ ! -d $(RELEASE_2_1_TREE)/.git ]; then \
		rm -rf $(RELEASE_2_1_TREE) && \
		git clone --quiet --no-checkout "$$(git rev-parse --show-toplevel)" $(RELEASE_2_1_TREE) && \
		git -C $(RELEASE_2_1_TREE) checkout --quiet --detach $(RELEASE_2_1_COMMIT) || \
		{ echo "release 2.1: commit $(RELEASE_2_1_COMMIT) is not in this repository"; exit 1; }; fi
	@test "$$(git -C $(RELEASE_2_1_TREE) rev-parse HEAD)" = $(RELEASE_2_1_COMMIT) || \
		{ echo "release 2.1: $(RELEASE_2_1_TREE) is not at $(RELEASE_2_1_COMMIT)"; exit 1; }
	@cd $(RELEASE_2_1_TREE) && changed=$$(git status --porcelain --untracked-files=no); \
	if [ "$$changed" = " M doc/pin_order.rst" ] && \
		head -n 1 doc/pin_order.rst | grep -q 'from build/lke_top_eco/final.def and build/lke_bank_eco/final.def' && \
		[ "$$(git show HEAD:doc/pin_order.rst | tail -n +2 | md5sum)" = "$$(tail -n +2 doc/pin_order.rst | md5sum)" ]; then \
		echo "release 2.1: doc/pin_order.rst differs only in its header line, which make handoff wrote" \
			"to name release 2.1's DEF files; its pin tables are the committed ones"; \
	elif [ -n "$$changed" ]; then \
		git status --short --untracked-files=no; \
		echo "release 2.1: $(RELEASE_2_1_TREE) has local changes"; exit 1; fi
	@echo "== release 2.1 tree at $(RELEASE_2_1_COMMIT) in $(RELEASE_2_1_TREE)"

# Release 1.1's hand-off in the clone's build, for release 2.0's comparison
# Only the hand-off is built there. Release 1.1's sign-offs are make release-1.1's.
release-2.1-handoff-1.1: release-2.1-clone
	@echo "== release 1.1 hand-off in the clone, log in $(RELEASE_2_1)/handoff-1.1.log"
	@cd $(RELEASE_2_1_TREE) && start=$$(date +%s) && \
		( $(MAKE) --no-print-directory release-1.1-tree && cd build/release-1.1/tree && \
		$(MAKE) --no-print-directory THREADS=$(THREADS) handoff ) > ../handoff-1.1.log 2>&1; \
		status=$$?; tail -n 12 ../handoff-1.1.log; \
		echo "-- release 1.1 hand-off ended with $$status after $$(( $$(date +%s) - start )) s"; exit $$status

# Sign-off and hand-off of release 2.1 (and 2.0), with the release bars of each level
release-2.1: release-2.1-clone
	@echo "== release 2.1 sign-off, log in $(RELEASE_2_1)/signoff.log"
	@cd $(RELEASE_2_1_TREE) && start=$$(date +%s) && \
		THREADS=$(THREADS) scripts/run-signoff > ../signoff.log 2>&1; \
		status=$$?; tail -n 12 ../signoff.log; \
		echo "-- release 2.1 sign-off ended with $$status after $$(( $$(date +%s) - start )) s"; exit $$status
	@$(MAKE) --no-print-directory release-2.1-handoff-1.1
	@echo "== release 2.1 hand-off, log in $(RELEASE_2_1)/handoff.log"
	@cd $(RELEASE_2_1_TREE) && start=$$(date +%s) && \
		$(MAKE) --no-print-directory THREADS=$(THREADS) handoff > ../handoff.log 2>&1; \
		status=$$?; tail -n 12 ../handoff.log; \
		echo "-- release 2.1 hand-off ended with $$status after $$(( $$(date +%s) - start )) s"; exit $$status
	@test -f $(RELEASE_2_1_TREE)/build/handoff-2.0/changes.txt || \
		{ echo "release 2.1: release 2.0's hand-off was not compared with release 1.1's"; exit 1; }
	@echo "== release 2.1 release bars, logs in $(RELEASE_2_1)"
	@cd $(RELEASE_2_1_TREE) && for name in $(RELEASE_2_1_LEVELS); do \
		start=$$(date +%s); \
		signoff run signoff/$$name.toml --release -j $(THREADS) --out build/signoff/release-$$name \
			> ../release-$$name.log 2>&1; \
		status=$$?; \
		echo "release $$name: rc=$$status after $$(( $$(date +%s) - start )) s: $$(grep '^SIGNOFF' ../release-$$name.log)"; \
		done; true
	@$(MAKE) --no-print-directory release-2.1-clone
	@$(MAKE) --no-print-directory release-2.1-verdicts

# Failing checks and items of a sign-off report, one a line
# A check that failed without a failing item is listed by its own name.
define release_2_1_failing_items
import json, sys
report = json.load(open(sys.argv[1]))
if report["not_run"] or not report["release"]:
    sys.exit(f"{sys.argv[1]}: not a whole run with the release bars")
for name, check in report["checks"].items():
    items = [item for item in check["items"] if item["status"] not in ("pass", "n/a")]
    if check["status"] not in ("pass", "n/a") and not items:
        print(f"{name} {check['status']}")
    for item in items:
        text = " ".join(item.get("text", "").split())
        print(f"{name}/{item['name']} {item['status']}: {text}")
endef
export release_2_1_failing_items

# Outcome of the top's fault flat_unknown_cell, with the notes of the faults check
define release_2_1_flat_fault
import json, sys
faults = json.load(open(sys.argv[1]))["checks"]["faults"]
items = [item for item in faults["items"] if item["name"] == "flat_unknown_cell"]
if not items:
    sys.exit(f"{sys.argv[1]}: no item flat_unknown_cell in faults")
for item in items:
    print(f"faults/flat_unknown_cell {item['status']}: {' '.join(item.get('text', '').split())}")
for note in faults.get("notes", []):
    print(f"faults note: {note}")
endef
export release_2_1_flat_fault

# Verdict lines of the eight sign-off runs
# Every one must be SIGNOFF PASS except the top's release run. In commit 8a42c7e the top's fault
# flat_unknown_cell damages the bank's netlist but takes both levels' stamps as made (make -o), so where
# the fault's copy holds the flat netlist that make checks wrote, its command says "Nothing to be done"
# and the fault is not caught. Sign-off copies a project of up to 3 GB whole, and leaves the netlist
# out of a larger one's copies. That run, which follows the checks, may therefore fail, but only on
# that one item of faults.
release-2.1-verdicts:
	@cd $(RELEASE_2_1_TREE) && for log in $(foreach level,$(RELEASE_2_1_LEVELS),build/signoff/$(level).log) \
		$(foreach level,$(RELEASE_2_1_LEVELS),../release-$(level).log); do \
		echo "$$log: $$(grep '^SIGNOFF' $$log || echo 'no verdict')"; done | tee ../verdicts.txt
	@test $$(grep -v '^\.\./release-lke_top\.log:' $(RELEASE_2_1)/verdicts.txt | grep -c ': SIGNOFF PASS ') -eq 7 || \
		{ echo "release 2.1: a verdict other than the top's release run is not SIGNOFF PASS"; exit 1; }
	@cd $(RELEASE_2_1_TREE) && if grep -q '^\.\./release-lke_top\.log: SIGNOFF PASS ' ../verdicts.txt; then \
		outcome=$$(python3 -c "$$release_2_1_flat_fault" build/signoff/release-lke_top/report.json) || exit 1; \
		echo "$$outcome" | sed 's|^|../release-lke_top.log: |' | tee -a ../verdicts.txt; \
		echo "release 2.1: signed off again from $(RELEASE_2_1_COMMIT)"; \
	elif grep -q '^\.\./release-lke_top\.log: SIGNOFF FAIL ' ../verdicts.txt; then \
		failing=$$(python3 -c "$$release_2_1_failing_items" build/signoff/release-lke_top/report.json) || exit 1; \
		echo "$$failing" | sed 's/^/release-lke_top failing: /'; \
		if [ "$$(echo "$$failing" | cut -d: -f1)" != "faults/flat_unknown_cell fail" ]; then \
			echo "release 2.1: the top's release run fails more than faults/flat_unknown_cell"; exit 1; fi; \
		echo "known defect of $(RELEASE_2_1_COMMIT): lke_top --release fails only faults/flat_unknown_cell," \
			"whose command finds the flat netlist of make checks up to date" | tee -a ../verdicts.txt; \
		echo "release 2.1: rebuilt from $(RELEASE_2_1_COMMIT), every other verdict SIGNOFF PASS"; \
	else \
		echo "release 2.1: the top's release run has no verdict of PASS or FAIL"; exit 1; fi

# Release 3.0, rebuilt the same way from commit 5cc74bf in a clone under $(RELEASE_3_0)/tree.
# Its `make signoff` lays out the bank and top of the 1.2 GHz grade, signs off lke_bank_fast and then
# lke_top_fast, and runs the own checks. Its `make handoff` and the top's release fault release_view_cut
# compare both levels' views with release 2.1's hand-off, which that commit reads from the clone's own
# build/release-2.1/tree/build/handoff, so the one that make release-2.1 built in this tree is copied
# there first. Each level then gets `signoff run --release`.

RELEASE_3_0_COMMIT := 5cc74bf508853f815cdafed8898fd22191074fcc
RELEASE_3_0 := $(BUILD)/release-3.0
RELEASE_3_0_TREE := $(RELEASE_3_0)/tree
RELEASE_3_0_LEVELS := lke_bank_fast lke_top_fast

.PHONY: release-3.0 release-3.0-clone release-3.0-handoff-2.1 release-3.0-verdicts

# A clone at the release commit, checked to be unmodified
# That commit's make handoff writes doc/pin_order.rst again, with the header line it was committed with,
# because release 3.0's levels stand in build/lke_top and build/lke_bank. The file therefore stays as
# committed unless the pins moved, and no local change is accepted.
release-3.0-clone:
	@mkdir -p $(RELEASE_3_0)
	@if [ ! -d $(RELEASE_3_0_TREE)/.git ]; then \
		rm -rf $(RELEASE_3_0_TREE) && \
		git clone --quiet --no-checkout "$$(git rev-parse --show-toplevel)" $(RELEASE_3_0_TREE) && \
		git -C $(RELEASE_3_0_TREE) checkout --quiet --detach $(RELEASE_3_0_COMMIT) || \
		{ echo "release 3.0: commit $(RELEASE_3_0_COMMIT) is not in this repository"; exit 1; }; fi
	@test "$$(git -C $(RELEASE_3_0_TREE) rev-parse HEAD)" = $(RELEASE_3_0_COMMIT) || \
		{ echo "release 3.0: $(RELEASE_3_0_TREE) is not at $(RELEASE_3_0_COMMIT)"; exit 1; }
	@cd $(RELEASE_3_0_TREE) && if [ -n "$$(git status --porcelain --untracked-files=no)" ]; then \
		git status --short --untracked-files=no; \
		echo "release 3.0: $(RELEASE_3_0_TREE) has local changes"; exit 1; fi
	@echo "== release 3.0 tree at $(RELEASE_3_0_COMMIT) in $(RELEASE_3_0_TREE)"

# Release 2.1's hand-off in this tree's build, for release 3.0's comparison
RELEASE_2_1_HANDOFF := $(abspath $(RELEASE_2_1_TREE)/build/handoff)

release-3.0-handoff-2.1:
	@test -f $(RELEASE_2_1_HANDOFF)/MANIFEST.txt || \
		{ echo "release 3.0: no complete hand-off of release 2.1 in $(RELEASE_2_1_HANDOFF);" \
			"make release-2.1 builds it"; exit 1; }
	@echo "== release 2.1 hand-off in $(RELEASE_2_1_HANDOFF)"

# Sign-off and hand-off of release 3.0, with the release bars of each level
# The sign-off script runs bound to RELEASE_CORES, THREADS cores by default, because its sign-off runs
# have no -j and take every core that the process may use.
RELEASE_CORES ?= 0-$(shell echo $$(( $(THREADS) - 1 )))

release-3.0: release-3.0-handoff-2.1 release-3.0-clone
	@rm -rf $(RELEASE_3_0_TREE)/build/release-2.1/tree/build/handoff
	@mkdir -p $(RELEASE_3_0_TREE)/build/release-2.1/tree/build
	@cp -a $(RELEASE_2_1_HANDOFF) $(RELEASE_3_0_TREE)/build/release-2.1/tree/build/handoff
	@echo "== release 3.0 sign-off, log in $(RELEASE_3_0)/signoff.log"
	@cd $(RELEASE_3_0_TREE) && start=$$(date +%s) && \
		THREADS=$(THREADS) taskset -c $(RELEASE_CORES) scripts/run-signoff > ../signoff.log 2>&1; \
		status=$$?; tail -n 12 ../signoff.log; \
		echo "-- release 3.0 sign-off ended with $$status after $$(( $$(date +%s) - start )) s"; exit $$status
	@echo "== release 3.0 hand-off, log in $(RELEASE_3_0)/handoff.log"
	@cd $(RELEASE_3_0_TREE) && start=$$(date +%s) && \
		$(MAKE) --no-print-directory THREADS=$(THREADS) handoff > ../handoff.log 2>&1; \
		status=$$?; tail -n 12 ../handoff.log; \
		echo "-- release 3.0 hand-off ended with $$status after $$(( $$(date +%s) - start )) s"; exit $$status
	@test -f $(RELEASE_3_0_TREE)/build/handoff/changes.txt || \
		{ echo "release 3.0: its hand-off was not compared with release 2.1's"; exit 1; }
	@echo "== release 3.0 release bars, logs in $(RELEASE_3_0)"
	@cd $(RELEASE_3_0_TREE) && for name in $(RELEASE_3_0_LEVELS); do \
		start=$$(date +%s); \
		taskset -c $(RELEASE_CORES) signoff run signoff/$$name.toml --release -j $(THREADS) --out build/signoff/release-$$name \
			> ../release-$$name.log 2>&1; \
		status=$$?; \
		echo "release $$name: rc=$$status after $$(( $$(date +%s) - start )) s: $$(grep '^SIGNOFF' ../release-$$name.log)"; \
		done; true
	@$(MAKE) --no-print-directory release-3.0-clone
	@$(MAKE) --no-print-directory release-3.0-verdicts

# Verdict lines of the four sign-off runs, every one of which must be SIGNOFF PASS
release-3.0-verdicts:
	@cd $(RELEASE_3_0_TREE) && for log in $(foreach level,$(RELEASE_3_0_LEVELS),build/signoff/$(level).log) \
		$(foreach level,$(RELEASE_3_0_LEVELS),../release-$(level).log); do \
		echo "$$log: $$(grep '^SIGNOFF' $$log || echo 'no verdict')"; done | tee ../verdicts.txt
	@test $$(grep -c ': SIGNOFF PASS ' $(RELEASE_3_0)/verdicts.txt) -eq 4 || \
		{ echo "release 3.0: not every verdict is SIGNOFF PASS"; exit 1; }
	@echo "release 3.0: signed off again from $(RELEASE_3_0_COMMIT)"

# Release 3.1, rebuilt from commit 8290ba5 in a clone under $(RELEASE_3_1)/tree, as the reference of the
# bank's reuse in release 4.0. Its `make signoff` lays out and signs off lke_bank_lp and lke_top_lp and runs
# the own checks, and its `make handoff` writes release 3.1's hand-off without the comparison with release
# 3.0, which would need make release-3.0. make check-reuse then compares this tree's bank and five-column
# top with that build, hand-off and sign-off folder.

RELEASE_3_1_COMMIT := 8290ba5970225a7c3665f3f3fd2f1e88891565e7
RELEASE_3_1 := $(BUILD)/release-3.1
RELEASE_3_1_TREE := $(RELEASE_3_1)/tree
RELEASE_3_1_LEVELS := lke_bank_lp lke_top_lp

.PHONY: release-3.1 release-3.1-clone release-3.1-verdicts

# A clone at the release commit, checked to be unmodified
release-3.1-clone:
	@mkdir -p $(RELEASE_3_1)
	@if [ ! -d $(RELEASE_3_1_TREE)/.git ]; then \
		rm -rf $(RELEASE_3_1_TREE) && \
		git clone --quiet --no-checkout "$$(git rev-parse --show-toplevel)" $(RELEASE_3_1_TREE) && \
		git -C $(RELEASE_3_1_TREE) checkout --quiet --detach $(RELEASE_3_1_COMMIT) || \
		{ echo "release 3.1: commit $(RELEASE_3_1_COMMIT) is not in this repository"; exit 1; }; fi
	@test "$$(git -C $(RELEASE_3_1_TREE) rev-parse HEAD)" = $(RELEASE_3_1_COMMIT) || \
		{ echo "release 3.1: $(RELEASE_3_1_TREE) is not at $(RELEASE_3_1_COMMIT)"; exit 1; }
	@cd $(RELEASE_3_1_TREE) && if [ -n "$$(git status --porcelain --untracked-files=no)" ]; then \
		git status --short --untracked-files=no; \
		echo "release 3.1: $(RELEASE_3_1_TREE) has local changes"; exit 1; fi
	@echo "== release 3.1 tree at $(RELEASE_3_1_COMMIT) in $(RELEASE_3_1_TREE)"

# Sign-off and hand-off of release 3.1
release-3.1: release-3.1-clone
	@echo "== release 3.1 sign-off, log in $(RELEASE_3_1)/signoff.log"
	@cd $(RELEASE_3_1_TREE) && start=$$(date +%s) && \
		THREADS=$(THREADS) taskset -c $(RELEASE_CORES) scripts/run-signoff > ../signoff.log 2>&1; \
		status=$$?; tail -n 8 ../signoff.log; \
		echo "-- release 3.1 sign-off ended with $$status after $$(( $$(date +%s) - start )) s"; exit $$status
	@echo "== release 3.1 hand-off, log in $(RELEASE_3_1)/handoff.log"
	@cd $(RELEASE_3_1_TREE) && start=$$(date +%s) && \
		$(MAKE) --no-print-directory THREADS=$(THREADS) PREVIOUS_OPTIONAL=yes handoff > ../handoff.log 2>&1; \
		status=$$?; tail -n 6 ../handoff.log; \
		echo "-- release 3.1 hand-off ended with $$status after $$(( $$(date +%s) - start )) s"; exit $$status
	@$(MAKE) --no-print-directory release-3.1-clone
	@$(MAKE) --no-print-directory release-3.1-verdicts

# Verdict lines of both sign-off runs, each of which must be SIGNOFF PASS
release-3.1-verdicts:
	@cd $(RELEASE_3_1_TREE) && for level in $(RELEASE_3_1_LEVELS); do \
		echo "build/signoff/$$level.log: $$(grep '^SIGNOFF' build/signoff/$$level.log || echo 'no verdict')"; done \
		| tee ../verdicts.txt
	@test $$(grep -c ': SIGNOFF PASS ' $(RELEASE_3_1)/verdicts.txt) -eq 2 || \
		{ echo "release 3.1: not every verdict is SIGNOFF PASS"; exit 1; }
	@test -f $(RELEASE_3_1_TREE)/build/handoff/MANIFEST.txt || { echo "release 3.1: its hand-off is incomplete"; exit 1; }
	@echo "release 3.1: signed off and handed off again from $(RELEASE_3_1_COMMIT)"
