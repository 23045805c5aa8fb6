# ----------------------------------------------------------------------------
# releases.mk    Rebuild of releases 1.0 to 1.3 from history
# ----------------------------------------------------------------------------

.PHONY: releases releases-history releases-tree

# The last commit whose make signoff builds releases 1.0 (signoff/hazelton_nr.toml),
# 1.1 (hazelton_nr_eco1), 1.2 (hazelton_nr_spares) and 1.3 (hazelton_nr_eco2)
RELEASES_COMMIT := 2a97655884bdb701ae0c1aa9cac156a501b8d4fa
RELEASES_DIR    := build/releases
RELEASES_TREE   := $(RELEASES_DIR)/tree
RELEASES_LOG    := $(RELEASES_DIR)/signoff.log

# ----------------------------------------------------------------------------
# History
# ----------------------------------------------------------------------------

# A shallow clone may hold the commit without the history that it needs, so
# both cases fail rather than skip the rebuild
releases-history:
	@shallow=$$(git rev-parse --is-shallow-repository); \
	test "$$shallow" = false || { echo "releases: FAIL, this clone is shallow; fetch its history with git fetch --unshallow"; exit 1; }
	@git cat-file -e '$(RELEASES_COMMIT)^{commit}' 2>/dev/null \
	    || { echo "releases: FAIL, commit $(RELEASES_COMMIT) is not in this clone's history"; exit 1; }

# ----------------------------------------------------------------------------
# Worktree
# ----------------------------------------------------------------------------

# The worktree is kept between runs, with the build inside it, while it is a
# clean checkout of the commit. Any other tree in its place is built afresh.
releases-tree: releases-history
	@mkdir -p $(RELEASES_DIR)
	git worktree prune
	@if [ -e $(RELEASES_TREE) ]; then \
	    path=$$(realpath $(RELEASES_TREE)); \
	    head=$$(git worktree list --porcelain | awk -v path="$$path" '$$1 == "worktree" { found = ($$2 == path) } found && $$1 == "HEAD" { print $$2 }'); \
	    if [ "$$head" = $(RELEASES_COMMIT) ] && [ -z "$$(git -C $(RELEASES_TREE) status --porcelain --untracked-files=no)" ]; then \
	        echo "releases: reusing $(RELEASES_TREE) at $(RELEASES_COMMIT)"; \
	    else \
	        echo "releases: $(RELEASES_TREE) is not a clean worktree of $(RELEASES_COMMIT), so it is removed"; \
	        git worktree remove --force $(RELEASES_TREE) 2>/dev/null || rm -rf $(RELEASES_TREE); \
	        git worktree prune; \
	    fi; \
	fi
	@if [ ! -e $(RELEASES_TREE) ]; then \
	    git worktree add --detach $(RELEASES_TREE) $(RELEASES_COMMIT); \
	fi

# ----------------------------------------------------------------------------
# Rebuild and verdict
# ----------------------------------------------------------------------------

# The old make signoff runs in its own environment, so that variables given
# on this command line or exported by this Makefile cannot reach it. It exits
# non-zero for the listed half-load power miss, so the release check judges
# the run from the four sign-off reports and the log. The call is not marked
# as recursive, so make -n prints it and does not start the rebuild.
RELEASES_MAKE := $(MAKE)
RELEASES_ENV  := env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL -u MAKEOVERRIDES \
                 -u FLOW_BLOCK -u FLOW_BUILD -u FLOW_PLATFORM -u FLOW_THREADS -u FLOW_RTL

# Reports of an earlier run are removed first, so that a release whose
# sign-off does not run this time has no report to pass on
releases: releases-tree
	rm -rf $(RELEASES_TREE)/build/signoff
	@echo "releases: make signoff of $(RELEASES_COMMIT) in $(RELEASES_TREE), log $(RELEASES_LOG)"
	@echo "releases: start $$(date -u '+%Y-%m-%d %H:%M:%S UTC'), commit $(RELEASES_COMMIT), $(THREADS) threads" \
	    | tee $(RELEASES_LOG)
	@status=0; \
	$(RELEASES_ENV) $(RELEASES_MAKE) -C $(RELEASES_TREE) signoff THREADS=$(THREADS) PYTHON_EXE=$(PYTHON_EXE) \
	    >> $(RELEASES_LOG) 2>&1 || status=$$?; \
	echo "releases: end $$(date -u '+%Y-%m-%d %H:%M:%S UTC'), make signoff exit $$status" | tee -a $(RELEASES_LOG)
	python3 scripts/release_check.py --reports $(RELEASES_TREE)/build/signoff --log $(RELEASES_LOG) \
	    --pending $(RELEASES_TREE)/signoff/pending \
	    | tee $(RELEASES_DIR)/check.txt
