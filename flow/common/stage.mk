# content stamps: a stage reruns when the content of its inputs changes, not their dates
# $(call content_stamp,STAMP,FILES) defines STAMP, rewritten only when the hash of FILES changes
define content_stamp
$(1): FORCE
	@mkdir -p $$(@D)
	@sha256sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm -f $$@.new; else mv $$@.new $$@; fi
endef

.PHONY: FORCE
FORCE:
