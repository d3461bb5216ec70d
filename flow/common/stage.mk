# content stamps: a stage reruns when the content of its inputs changes, not their dates;
# each make writes its own temporary file, so that makes side by side share stamps
# $(call content_stamp,STAMP,FILES) defines STAMP, rewritten only when the hash of FILES changes
define content_stamp
$(1): FORCE
	@mkdir -p $$(@D)
	@sha256sum $(2) > $$@.$$$$$$$$.new; \
	  if cmp -s $$@.$$$$$$$$.new $$@; then rm -f $$@.$$$$$$$$.new; else mv -f $$@.$$$$$$$$.new $$@; fi
endef

.PHONY: FORCE
FORCE:

# Both levels are laid out for the 1.2 GHz grade, and the modes of both
# grades are timed on that one layout. Each grade's functional constraints
# take their periods and port budgets from constraints/grades.sdc; the
# 1.2 GHz files source the 1.0625 GHz grade's file with that grade's figures.
FLOW_MODE = func_1200
ALL_MODES = func func_1200 shift
CONSTRAINT_BASE = constraints/margins.sdc constraints/grades.sdc
