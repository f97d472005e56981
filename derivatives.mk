# The derivatives: their bench, from the locked testbench and a patch for each
#
#   make derivative-source DERIVATIVE=4way   tb/ with derivatives/4way_tb.patch applied, in build/4way/src
#   make derivative-source                   the same for every derivative

.PHONY: derivative-source

# Patched copies
# $(call patched_copy,DIR,FOLDERS,PATCHES,NAME) copies FOLDERS into DIR and applies PATCHES there in the order
# given. The copy is made again when a file of FOLDERS or a patch changes, and make stops if a patch does not
# apply. Offsets leave no backup files in the copy, since every file of the copy may be read as a source.
define patched_copy
$(1)/source.md5: FORCE
	$$(call stamp,$$@,$$(sort $$(shell find $(2) -type f)) $(3),folders $(2) patches $(3))

$(1)/applied: $(1)/source.md5
	@rm -f $$@ && rm -rf $(addprefix $(1)/,$(2)) && mkdir -p $(1) && cp -r $(2) $(1)/
	@for patch in $(3); do \
	  patch --quiet --forward --no-backup-if-mismatch --strip=1 --directory=$(1) < $$$$patch \
	    || { echo "patch $$$$patch does not apply"; exit 1; }; \
	done
	@echo "$(4) in $(1)"
	@touch $$@
endef

# Each derivative's bench
$(foreach derivative,$(DERIVATIVES),$(eval $(call patched_copy,build/$(derivative)/src,tb,derivatives/$(derivative)_tb.patch,bench of the $(derivative) derivative)))

derivative-source: $(foreach derivative,$(or $(DERIVATIVE),$(DERIVATIVES)),build/$(derivative)/src/applied)
