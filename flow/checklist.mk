# Release checklist

CHECKLIST     := doc/checklist.rst
RUN_RECORD    := runs/record.csv
CHECKLIST_DIR := $(or $(BUILD),build)/checklist
CHECKLIST_CMD := python3 flow/checklist.py

.PHONY: checklist checklist-release checklist-bad record-run

checklist:
	$(CHECKLIST_CMD) --checklist $(CHECKLIST) --record $(RUN_RECORD)

checklist-release:
	$(CHECKLIST_CMD) --release --checklist $(CHECKLIST) --record $(RUN_RECORD)

# Append one run to the record, for example
# make record-run RUN=closure KIND=route LAYOUT=base FILE=build/layout/6_final.def
record-run:
	python3 flow/record_run.py --record $(RUN_RECORD) --run "$(RUN)" --kind "$(KIND)" --layout "$(LAYOUT)" \
	  $(if $(FILE),--file "$(FILE)") $(if $(NOTE),--note "$(NOTE)")

# Each bad case must fail for its own reasons and no other
checklist-bad:
	@mkdir -p $(CHECKLIST_DIR)

	@echo "checklist-bad: checklist_stale must fail on its antenna run, which predates the ECO route"
	! $(CHECKLIST_CMD) --checklist tests/cases/checklist_stale/checklist.rst \
	  --record tests/cases/checklist_stale/record.csv > $(CHECKLIST_DIR)/stale.txt
	@cat $(CHECKLIST_DIR)/stale.txt
	grep -q "FAIL stale: layout eco: newest antenna run (line 4, .*) predates the last routing edit (line 5, " $(CHECKLIST_DIR)/stale.txt
	test "$$(grep -c '^checklist: FAIL [a-z]*:' $(CHECKLIST_DIR)/stale.txt)" = 1

	@echo "checklist-bad: checklist_stale must also fail on its open line for a release"
	! $(CHECKLIST_CMD) --release --checklist tests/cases/checklist_stale/checklist.rst \
	  --record tests/cases/checklist_stale/record.csv > $(CHECKLIST_DIR)/stale-release.txt
	@grep FAIL $(CHECKLIST_DIR)/stale-release.txt
	grep -q "FAIL release: line A3 " $(CHECKLIST_DIR)/stale-release.txt
	test "$$(grep -c '^checklist: FAIL [a-z]*:' $(CHECKLIST_DIR)/stale-release.txt)" = 2

	@echo "checklist-bad: checklist_faults must fail on each broken line and record row"
	! $(CHECKLIST_CMD) --checklist tests/cases/checklist_faults/checklist.rst \
	  --record tests/cases/checklist_faults/record.csv > $(CHECKLIST_DIR)/faults.txt
	@grep FAIL $(CHECKLIST_DIR)/faults.txt
	@for fault in "owner: line F1 " "state: line F2 " "run: line F3 " "reason: line F4 " "date: line F5 " "date: line F6 " \
	              "record: record line 4:" "order: record line 5 " "database: layout base: newest extraction" "database: layout base: newest antenna"; do \
	  grep -q "FAIL $$fault" $(CHECKLIST_DIR)/faults.txt || { echo "checklist-bad: no fault '$$fault'"; exit 1; }; \
	done
	test "$$(grep -c '^checklist: FAIL [a-z]*:' $(CHECKLIST_DIR)/faults.txt)" = 10
	@echo "checklist-bad: every bad case was rejected"
