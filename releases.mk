# Old releases
# Each release is rebuilt in a clone under build/, by make signoff of the
# commit that holds its record in runs/signoff.csv, because the record group
# judges a release against the figures there. That commit may come after the
# release tag when the two differ only in documents, records and the tools
# notes, which scripts/release_check.py checks in the clone. The tag's commit
# is named here too, because a clone may come without tags.
RELEASE_CHECK = $(PYTHON) scripts/release_check.py

# $(1) release, $(2) folder, $(3) tag, $(4) tagged commit, $(5) commit built
define release_clone
	rm -rf $(2)
	git clone --quiet . $(2)
	$(RELEASE_CHECK) --repo $(2) --tagged $(4) $(3) $(5)
	git -C $(2) checkout --quiet $(5)
	git -C $(2) log -1 --format='release-$(1): building %h%d %s'
endef

# Today's lock has moved on since every release below, so the sign-off's lock
# group fails in each rebuild.
release_lock_note = @echo "release-$(1): the lock has moved on since release $(1), so lock is expected to fail and the rebuild is judged on the other groups"

# Release 1.1
# The 1.0 layout, ECO 1 on it and the sign-off of mle_eco1
RELEASE_1_1_DIR = build/release-1.1
RELEASE_1_1_COMMIT = 180e9b77ed889d33649c8575384224d6be986551

.PHONY: release-1.1 release-1.1-clone
release-1.1-clone:
	$(call release_clone,1.1,$(RELEASE_1_1_DIR),v1.1,$(RELEASE_1_1_COMMIT),$(RELEASE_1_1_COMMIT))

release-1.1: release-1.1-clone
	$(call release_lock_note,1.1)
	$(MAKE) --no-print-directory -C $(RELEASE_1_1_DIR) signoff

# Release 2.0
# The 2.0 layout with its spare cells and the sign-off of mle. Tag v2.0 is on
# the layout commit 97bd61b, and the figures of 2.0 were recorded five commits
# later in 9b16986, which is the one built.
RELEASE_2_0_DIR = build/release-2.0
RELEASE_2_0_TAGGED = 97bd61b54f4dc13471b7606f0520843a7fa01c99
RELEASE_2_0_COMMIT = 9b16986ace7c819b5f9257295d5e99d83d28a589

.PHONY: release-2.0 release-2.0-clone
release-2.0-clone:
	$(call release_clone,2.0,$(RELEASE_2_0_DIR),v2.0,$(RELEASE_2_0_TAGGED),$(RELEASE_2_0_COMMIT))

release-2.0: release-2.0-clone
	$(call release_lock_note,2.0)
	$(MAKE) --no-print-directory -C $(RELEASE_2_0_DIR) signoff

# Release 2.1
# The 2.0 layout, ECO 2 on it and the sign-off of mle_eco2
RELEASE_2_1_DIR = build/release-2.1
RELEASE_2_1_COMMIT = 3edd32c7fea0252cbbc278db70cac972c2aca758

.PHONY: release-2.1 release-2.1-clone
release-2.1-clone:
	$(call release_clone,2.1,$(RELEASE_2_1_DIR),v2.1,$(RELEASE_2_1_COMMIT),$(RELEASE_2_1_COMMIT))

release-2.1: release-2.1-clone
	$(call release_lock_note,2.1)
	$(MAKE) --no-print-directory -C $(RELEASE_2_1_DIR) signoff

# Spoiled release
# A branch from 2.0's layout commit changes the placement seed and then a
# document. The check must name flow/config.mk alone, with tag v2.0 and
# without it, and must also fail a commit before the tag and a moved tag.
# The real pair of 2.0 must pass both ways in the same clone.
RELEASE_SPOILED = build/release-check
RELEASE_SPOILED_REPO = $(RELEASE_SPOILED)/repo
RELEASE_SPOILED_GIT = $(strip git -C $(RELEASE_SPOILED_REPO) \
  $(if $(shell git config user.email),,-c user.name=release-check -c user.email=release-check@localhost))
RELEASE_SPOILED_CHECK = $(RELEASE_CHECK) --repo $(RELEASE_SPOILED_REPO) --tagged $(RELEASE_2_0_TAGGED) v2.0

.PHONY: release-check-fails
release-check-fails:
	rm -rf $(RELEASE_SPOILED)
	mkdir -p $(RELEASE_SPOILED)
	git clone --quiet . $(RELEASE_SPOILED_REPO)
	$(RELEASE_SPOILED_GIT) tag -f v2.0 $(RELEASE_2_0_TAGGED) > /dev/null
	$(RELEASE_SPOILED_GIT) checkout --quiet -b spoiled $(RELEASE_2_0_TAGGED)
	sed -i 's/^export OR_SEED = 1$$/export OR_SEED = 2/' $(RELEASE_SPOILED_REPO)/flow/config.mk
	$(RELEASE_SPOILED_GIT) commit --quiet -am "Place with seed 2"
	echo "The layout is placed with seed 2." >> $(RELEASE_SPOILED_REPO)/README.rst
	$(RELEASE_SPOILED_GIT) commit --quiet -am "README: the placement seed"

	$(RELEASE_SPOILED_CHECK) $(RELEASE_2_0_COMMIT)
	! $(RELEASE_SPOILED_CHECK) spoiled > $(RELEASE_SPOILED)/tag.log
	grep "^fault: flow/config.mk differs" $(RELEASE_SPOILED)/tag.log
	test "$$(grep -c '^fault:' $(RELEASE_SPOILED)/tag.log)" = 1
	! $(RELEASE_SPOILED_CHECK) $(RELEASE_2_0_TAGGED)^ > $(RELEASE_SPOILED)/before.log
	grep "^fault: v2.0 (97bd61b) is not an ancestor" $(RELEASE_SPOILED)/before.log

	$(RELEASE_SPOILED_GIT) tag -f v2.0 $(RELEASE_2_0_COMMIT) > /dev/null
	! $(RELEASE_SPOILED_CHECK) $(RELEASE_2_0_COMMIT) > $(RELEASE_SPOILED)/moved.log
	grep "^fault: tag v2.0 is on 9b16986, not on the named 97bd61b" $(RELEASE_SPOILED)/moved.log

	$(RELEASE_SPOILED_GIT) tag -d v2.0 > /dev/null
	$(RELEASE_SPOILED_CHECK) $(RELEASE_2_0_COMMIT)
	! $(RELEASE_SPOILED_CHECK) spoiled > $(RELEASE_SPOILED)/untagged.log
	grep "^fault: flow/config.mk differs" $(RELEASE_SPOILED)/untagged.log
	test "$$(grep -c '^fault:' $(RELEASE_SPOILED)/untagged.log)" = 1
	@echo "release-check-fails: the spoiled release fails the check as it must"
