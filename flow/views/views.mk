# Views of the top's neighbours, and the top's boundary timing between them

VIEWS_DIR ?= $(BUILD)/views
CONTEXT_DIR ?= $(BUILD)/checks/context

.PHONY: views context context-bad

views:
	python3 flow/views/generate.py --out $(VIEWS_DIR)

# The top's final netlist and parasitics between the views, both modes at SS and FF
context: views
	tests/context/run.sh $(VIEWS_DIR) $(CONTEXT_DIR)

# A trigger receiver that launches 990 ps after the edge must fail the check
context-bad:
	@mkdir -p $(CONTEXT_DIR)/bad
	@python3 flow/views/generate.py --case tests/cases/context_late_trigger.toml --out $(CONTEXT_DIR)/bad/views
	@if SPEF_DIR=$(CONTEXT_DIR)/spef tests/context/run.sh $(CONTEXT_DIR)/bad/views $(CONTEXT_DIR)/bad func:ss \
	    > $(CONTEXT_DIR)/bad/run.log 2>&1; then \
	  echo "context: passed a bad input"; exit 1; \
	elif grep '^CONTEXT FAIL func ss trigger: setup -' $(CONTEXT_DIR)/bad/run.log; then \
	  echo "context: failed on its bad input, as it must"; \
	else echo "context: did not run, see $(CONTEXT_DIR)/bad/run.log"; exit 1; fi
