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
