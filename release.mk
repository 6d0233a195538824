# Released designs, rebuilt from their release commits
#
# rtl/, the bench and the flow move forward for the derivative, so a release is taken from git
# into a folder of its own under build/ and built, checked and signed off there by its own
# Makefile. git archive gives every file the commit's time, so taking it out again leaves the
# release's date-based rules quiet.

RELEASE_1_2_COMMIT := 765e2b45d79bac61257d17911b15bc00336054bd
RELEASE_1_1_COMMIT := 9f6bd3efe4f8937fd780cbb56c3ac80da8a1cabc
RELEASES := 1.2 1.1

# The release's make must not inherit what this make exports for the derivative's levels (the
# layout folder, netlist and constraints), or it would lay the release out from those.
release_dir = $(BUILD)/release-$(1)
release_make = env -u LEVEL -u LAYOUT_DIR -u LAYOUT_NETLIST -u LAYOUT_SDC -u LAYOUT_HOOKS \
    $(MAKE) --no-print-directory -C $(call release_dir,$(1))

# Release sources
# The project's sign-off record goes in with the sources, so that a release's run is compared
# with the latest recorded figures, and a --record run's rows come back out.
define release_source
.PHONY: release-$(1)-source
release-$(1)-source:
	@git cat-file -e '$(RELEASE_$(subst .,_,$(1))_COMMIT)^{commit}' 2> /dev/null \
	    || { echo "release $(1): commit $(RELEASE_$(subst .,_,$(1))_COMMIT) is not in this clone, so the release cannot be rebuilt"; exit 1; }
	@mkdir -p $(call release_dir,$(1))
	git archive --format=tar $(RELEASE_$(subst .,_,$(1))_COMMIT) | tar -x -C $(call release_dir,$(1))
	cp runs/signoff.csv $(call release_dir,$(1))/runs/signoff.csv
	@echo "release $(1): sources of commit $(RELEASE_$(subst .,_,$(1))_COMMIT) in $(call release_dir,$(1))"
endef
$(foreach release,$(RELEASES),$(eval $(call release_source,$(release))))

# A record run writes its rows into the release's copy of the record.
define record_back
if [[ " $(SIGNOFF_FLAGS) " == *" --record "* ]]; then cp $(call release_dir,$(1))/runs/signoff.csv runs/signoff.csv; fi
endef

# Release 1.2: layout, views and sign-off of both grades
# The lock is compared here, at the project's root, because the release's folder has no locked
# files beside it and its own runs report the lock as not applicable.
.PHONY: release-1.2 signoff signoff-release-1.2 signoff-release-1.2-1500 lock
release-1.2: release-1.2-source
	$(call release_make,1.2) eco1-final eco1-equiv

lock:
	signoff lock

signoff: release-1.2-source
	status=0; \
	$(MAKE) --no-print-directory lock || status=1; \
	$(call release_make,1.2) signoff-eco1 SIGNOFF_FLAGS="$(SIGNOFF_FLAGS)" || status=1; \
	$(call release_make,1.2) signoff-eco1-1500 SIGNOFF_FLAGS="$(SIGNOFF_FLAGS)" || status=1; \
	$(call record_back,1.2); \
	echo "make signoff, release 1.2: $$([ $$status -eq 0 ] && echo passed || echo FAILED)"; \
	exit $$status

signoff-release-1.2: release-1.2-source
	status=0; \
	$(call release_make,1.2) signoff-eco1 SIGNOFF_FLAGS="$(SIGNOFF_FLAGS)" || status=1; \
	$(call record_back,1.2); exit $$status

signoff-release-1.2-1500: release-1.2-source
	status=0; \
	$(call release_make,1.2) signoff-eco1-1500 SIGNOFF_FLAGS="$(SIGNOFF_FLAGS)" || status=1; \
	$(call record_back,1.2); exit $$status

# Release 1.1: its own layout at both grades
.PHONY: release-1.1 signoff-release-1.1
release-1.1: release-1.1-source
	$(call release_make,1.1) all

signoff-release-1.1: release-1.1-source
	status=0; \
	$(call release_make,1.1) signoff SIGNOFF_FLAGS="$(SIGNOFF_FLAGS)" || status=1; \
	$(call release_make,1.1) signoff-1500 SIGNOFF_FLAGS="$(SIGNOFF_FLAGS)" || status=1; \
	$(call record_back,1.1); exit $$status

# Release 1.2's own continuous integration: its bench, mutants and coverage, the flow through
# detailed routing with the ECO's bench beside it, the early sign-off, the floorplan check and
# the equivalence of the routed netlist.
.PHONY: ci-release-1.2
ci-release-1.2: release-1.2-source
	$(call release_make,1.2) ci
