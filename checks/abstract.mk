# The top's abstract against release 2.0's: outline, pins with their layers
# and shapes, pin order and blocked layers, so that the chip takes this
# release in place of 2.1. Release 2.0's views come from the tree that
# rebuilds its layouts (checks/power.mk).
ABSTRACT_DIR = build/checks/abstract
ABSTRACT_BEFORE = $(POWER20_BUILD)/adair_xtc/adair_xtc.lef
ABSTRACT_AFTER = $(TOP_DIR)/adair_xtc.lef

.PHONY: abstract_compare abstract_compare_bad
abstract_compare: power20_layouts $(ABSTRACT_AFTER)
	mkdir -p $(ABSTRACT_DIR)
	$(PYTHON) checks/abstract_compare.py --before $(ABSTRACT_BEFORE) --after $(ABSTRACT_AFTER) \
	  > $(ABSTRACT_DIR)/top.txt || { cat $(ABSTRACT_DIR)/top.txt; false; }
	cat $(ABSTRACT_DIR)/top.txt

# a moved pin, two pins in another order and a narrower outline
abstract_compare_bad:
	mkdir -p $(ABSTRACT_DIR)
	$(PYTHON) checks/abstract_compare.py --before tests/cases/abstract_before.lef \
	  --after tests/cases/abstract_before.lef > $(ABSTRACT_DIR)/good.txt
	! $(PYTHON) checks/abstract_compare.py --before tests/cases/abstract_before.lef \
	  --after tests/cases/abstract_moved.lef > $(ABSTRACT_DIR)/moved.txt
	grep -qx 'FAIL abstract: pin b changed direction, layer or shape' $(ABSTRACT_DIR)/moved.txt
	! $(PYTHON) checks/abstract_compare.py --before tests/cases/abstract_before.lef \
	  --after tests/cases/abstract_order.lef > $(ABSTRACT_DIR)/order.txt
	grep -qx 'FAIL abstract: pin order differs from position 0: a before, b after' $(ABSTRACT_DIR)/order.txt
	! $(PYTHON) checks/abstract_compare.py --before tests/cases/abstract_before.lef \
	  --after tests/cases/abstract_size.lef > $(ABSTRACT_DIR)/size.txt
	grep -qx 'FAIL abstract: size 20.0 10.0 before, 19.8 10.0 after' $(ABSTRACT_DIR)/size.txt
	cat $(ABSTRACT_DIR)/moved.txt $(ABSTRACT_DIR)/order.txt $(ABSTRACT_DIR)/size.txt

checks_bad: abstract_compare_bad
