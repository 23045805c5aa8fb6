# ----------------------------------------------------------------------------
# releases.mk    Rebuild of releases 1.0 to 4.0 from history
# ----------------------------------------------------------------------------

.PHONY: releases releases-4.0 releases-3.0 releases-2.0 releases-1.0-1.3 releases-b releases-1 releases-history

# Releases to rebuild, one after the other in the order given
RELEASES ?= 4.0 3.0 2.0 1.0-1.3

# The last commit of release 4.0, whose make signoff builds revision D and
# signs it off at both grades
RELEASE_D_COMMIT := 8eab39aac5648adae36a2c2f77f565171075eee5

# The last commit of release 3.0, whose make signoff builds revision C and
# signs it off at both grades
RELEASE_C_COMMIT := 2e53c05f707fa40e564d251e16a1a398d745fdf5

# The last commit of release 2.0, whose make signoff-b builds revision B
RELEASE_B_COMMIT := 3fe96baba568383411cbe40b3624566df2da1d03

# The last commit whose make signoff builds releases 1.0 (signoff/hazelton_nr.toml),
# 1.1 (hazelton_nr_eco1), 1.2 (hazelton_nr_spares) and 1.3 (hazelton_nr_eco2)
RELEASES_COMMIT := 2a97655884bdb701ae0c1aa9cac156a501b8d4fa

RELEASES_DIR   := build/releases
RELEASE_D_TREE := $(RELEASES_DIR)/tree-4.0
RELEASE_D_LOG  := $(RELEASES_DIR)/signoff-4.0.log
RELEASE_C_TREE := $(RELEASES_DIR)/tree-3.0
RELEASE_C_LOG  := $(RELEASES_DIR)/signoff-3.0.log
RELEASE_B_TREE := $(RELEASES_DIR)/tree-2.0
RELEASE_B_LOG  := $(RELEASES_DIR)/signoff-2.0.log
RELEASES_TREE  := $(RELEASES_DIR)/tree
RELEASES_LOG   := $(RELEASES_DIR)/signoff.log

# ----------------------------------------------------------------------------
# History
# ----------------------------------------------------------------------------

# A shallow clone may hold the commits without the history that they need,
# so both cases fail rather than skip the rebuild
releases-history:
	@shallow=$$(git rev-parse --is-shallow-repository); \
	test "$$shallow" = false || { echo "releases: FAIL, this clone is shallow; fetch its history with git fetch --unshallow"; exit 1; }
	@for commit in $(RELEASE_D_COMMIT) $(RELEASE_C_COMMIT) $(RELEASE_B_COMMIT) $(RELEASES_COMMIT); do \
	    git cat-file -e "$$commit^{commit}" 2>/dev/null \
	        || { echo "releases: FAIL, commit $$commit is not in this clone's history"; exit 1; }; \
	done

# ----------------------------------------------------------------------------
# Worktrees
# ----------------------------------------------------------------------------

# A worktree is kept between runs, with the build inside it, while it is a
# clean checkout of its commit. Any other tree in its place is built afresh.
# $(call release_tree,TREE,COMMIT)
define release_tree
	@mkdir -p $(RELEASES_DIR)
	git worktree prune
	@if [ -e $(1) ]; then \
	    path=$$(realpath $(1)); \
	    head=$$(git worktree list --porcelain | awk -v path="$$path" '$$1 == "worktree" { found = ($$2 == path) } found && $$1 == "HEAD" { print $$2 }'); \
	    if [ "$$head" = $(2) ] && [ -z "$$(git -C $(1) status --porcelain --untracked-files=no)" ]; then \
	        echo "releases: reusing $(1) at $(2)"; \
	    else \
	        echo "releases: $(1) is not a clean worktree of $(2), so it is removed"; \
	        git worktree remove --force $(1) 2>/dev/null || rm -rf $(1); \
	        git worktree prune; \
	    fi; \
	fi
	@if [ ! -e $(1) ]; then \
	    git worktree add --detach $(1) $(2); \
	fi
endef

# ----------------------------------------------------------------------------
# Rebuild and verdict
# ----------------------------------------------------------------------------

# The old make runs in its own environment, so that variables given on this
# command line or exported by this Makefile cannot reach it. It exits
# non-zero for the listed half-load power miss, so the release check judges
# the run from the sign-off reports and the log. The call is not marked as
# recursive, so make -n prints it and does not start the rebuild.
RELEASES_MAKE := $(MAKE)
RELEASES_ENV  := env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL -u MAKEOVERRIDES \
                 -u FLOW_BLOCK -u FLOW_BUILD -u FLOW_PLATFORM -u FLOW_THREADS -u FLOW_RTL

# $(call release_make,TREE,COMMIT,TARGET,LOG): reports of an earlier run are
# removed first, so that a release whose sign-off does not run this time has
# no report to pass on
define release_make
	rm -rf $(1)/build/signoff
	@echo "releases: make $(3) of $(2) in $(1), log $(4)"
	@echo "releases: start $$(date -u '+%Y-%m-%d %H:%M:%S UTC'), commit $(2), $(THREADS) threads" | tee $(4)
	@status=0; \
	$(RELEASES_ENV) $(RELEASES_MAKE) -C $(1) $(3) THREADS=$(THREADS) PYTHON_EXE=$(PYTHON_EXE) \
	    >> $(4) 2>&1 || status=$$?; \
	echo "releases: end $$(date -u '+%Y-%m-%d %H:%M:%S UTC'), make $(3) exit $$status" | tee -a $(4)
endef

# The releases of RELEASES, one after the other, since two sign-offs at
# once do not fit the machine's memory. Every verdict is printed, and the
# target fails if any release fails or is not known.
releases:
	@status=0; \
	for release in $(RELEASES); do \
	    case $$release in \
	        4.0|3.0|2.0|1.0-1.3) $(MAKE) --no-print-directory releases-$$release || status=1 ;; \
	        *) echo "releases: FAIL, no release '$$release' (4.0, 3.0, 2.0 or 1.0-1.3)"; status=1 ;; \
	    esac; \
	done; \
	exit $$status

releases-4.0: releases-history
	$(call release_tree,$(RELEASE_D_TREE),$(RELEASE_D_COMMIT))
	$(call release_make,$(RELEASE_D_TREE),$(RELEASE_D_COMMIT),signoff,$(RELEASE_D_LOG))
	python3 scripts/release_check.py --set 4.0 --reports $(RELEASE_D_TREE)/build/signoff \
	    --log $(RELEASE_D_LOG) --pending $(RELEASE_D_TREE)/signoff/pending \
	    | tee $(RELEASES_DIR)/check-4.0.txt

releases-3.0: releases-history
	$(call release_tree,$(RELEASE_C_TREE),$(RELEASE_C_COMMIT))
	$(call release_make,$(RELEASE_C_TREE),$(RELEASE_C_COMMIT),signoff,$(RELEASE_C_LOG))
	python3 scripts/release_check.py --set 3.0 --reports $(RELEASE_C_TREE)/build/signoff \
	    --log $(RELEASE_C_LOG) --pending $(RELEASE_C_TREE)/signoff/pending \
	    | tee $(RELEASES_DIR)/check-3.0.txt

releases-2.0: releases-b
releases-1.0-1.3: releases-1

releases-b: releases-history
	$(call release_tree,$(RELEASE_B_TREE),$(RELEASE_B_COMMIT))
	$(call release_make,$(RELEASE_B_TREE),$(RELEASE_B_COMMIT),signoff-b,$(RELEASE_B_LOG))
	python3 scripts/release_check.py --set 2.0 --reports $(RELEASE_B_TREE)/build/signoff \
	    --log $(RELEASE_B_LOG) --pending $(RELEASE_B_TREE)/signoff/pending \
	    | tee $(RELEASES_DIR)/check-2.0.txt

releases-1: releases-history
	$(call release_tree,$(RELEASES_TREE),$(RELEASES_COMMIT))
	$(call release_make,$(RELEASES_TREE),$(RELEASES_COMMIT),signoff,$(RELEASES_LOG))
	python3 scripts/release_check.py --reports $(RELEASES_TREE)/build/signoff --log $(RELEASES_LOG) \
	    --pending $(RELEASES_TREE)/signoff/pending \
	    | tee $(RELEASES_DIR)/check.txt
