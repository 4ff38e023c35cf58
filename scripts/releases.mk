RELEASE_TABLE   := scripts/releases.txt
RELEASE_ROOT    := build/releases
RELEASE_THREADS := 8
RELEASE_GOAL    ?= signoff
comma := ,

# a column of a release's row: $(call release_field,NAME,COLUMN)
release_field = $(word $(2),$(shell awk -v name='$(1)' '$$1 == name' $(RELEASE_TABLE)))
release_tree  = $(RELEASE_ROOT)/$(1)

# variables of this Makefile and of its command line are dropped from the release's
# environment, because its flow takes VERILOG_FILES and others from there when set
release_unset = $(addprefix -u ,$(filter-out SHELL,$(foreach name,$(.VARIABLES),$(if $(filter file override command,$(origin $(name))),$(name)))))

# the release's own make, in a work tree of its commit with its build folder inside;
# it is called as a plain command so that make -n here only prints it
define release_make
	env $(release_unset) -u MAKEFLAGS -u MFLAGS -u MAKELEVEL \
		make -C $(call release_tree,$(1)) NUM_CORES=$(RELEASE_THREADS) SIGNOFF_JOBS=$(RELEASE_THREADS) $(2)
endef

# a work tree of the release's commit, made once and then taken only if it still holds
# exactly that commit
define release_checkout
	@commit=$(call release_field,$(1),2); tree=$(call release_tree,$(1)); \
	[ -n "$$commit" ] || { echo "release $(1) is not in $(RELEASE_TABLE)"; exit 1; }; \
	git rev-parse --quiet --verify "$$commit^{commit}" > /dev/null || { echo "commit $$commit of release $(1) is not in this clone"; exit 1; }; \
	if [ ! -e $$tree ]; then \
		mkdir -p $(RELEASE_ROOT) && git worktree add --force --detach $$tree $$commit || exit 1; \
	fi; \
	[ "$$(git -C $$tree rev-parse HEAD)" = "$$commit" ] || { echo "$$tree does not hold commit $$commit of release $(1)"; exit 1; }; \
	[ -z "$$(git -C $$tree status --porcelain)" ] || { echo "$$tree differs from commit $$commit:"; git -C $$tree status --short; exit 1; }
endef

# the final DEF and GDS against the table; RELEASE_DEF_SHA256 and RELEASE_GDS_SHA256
# replace its sums
define release_compare
	@final=$(call release_tree,$(1))/$(call release_field,$(1),4)/$(DESIGN_NAME); \
	def_sum=$(or $(RELEASE_DEF_SHA256),$(call release_field,$(1),5)); \
	gds_sum=$(or $(RELEASE_GDS_SHA256),$(call release_field,$(1),6)); \
	[ -n "$$def_sum" ] && [ -n "$$gds_sum" ] || { echo "release $(1) has no sums in $(RELEASE_TABLE)"; exit 1; }; \
	printf '%s  %s\n%s  %s\n' $$def_sum $$final.def $$gds_sum $$final.gds | sha256sum --check - \
		|| { echo "release $(1): the layout in $(call release_tree,$(1)) is not the released one"; exit 1; }
endef

# the sums alone
release-check-%:
	$(call release_compare,$*)

# the table's layout goals, then the sums
release-layout-%:
	$(call release_checkout,$*)
	$(call release_make,$*,$(subst $(comma), ,$(call release_field,$*,3)))
	$(call release_compare,$*)

# the release's make signoff or RELEASE_GOAL, then the sums
release-%:
	$(call release_checkout,$*)
	$(call release_make,$*,$(RELEASE_GOAL))
	$(call release_compare,$*)
