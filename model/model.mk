# ----------------------------------------------------------------
# model.mk  Murphi model checks of the merge protocol
# ----------------------------------------------------------------

MODEL_DIR   ?= model
MODEL_BUILD ?= build/merge/model
MODEL_CHECK  = sh $(MODEL_DIR)/check.sh

MESSAGES = $(MODEL_DIR)/merge_messages.m
NODE     = $(MODEL_DIR)/node_loop.m

# configurations of the message model
ORDER = RECORDS=3 SHOT_LIMIT=0 MASKING=true BEAM1_RECORDS=true LINE=false FIFO_DEPTH=2
SHOT  = RECORDS=2 SHOT_LIMIT=8 MASKING=false BEAM1_RECORDS=false LINE=false FIFO_DEPTH=2
PORT  = RECORDS=8 SHOT_LIMIT=0 MASKING=false BEAM1_RECORDS=false LINE=true FIFO_DEPTH=4

# node model with a root over its output and a sibling input
NODE_ROOT = ROOT=true RECORDS=3

.PHONY: model model-faults

model:
	$(MODEL_CHECK) $(MESSAGES) $(MODEL_BUILD) messages_order pass $(ORDER)
	$(MODEL_CHECK) $(MESSAGES) $(MODEL_BUILD) messages_shot pass $(SHOT)
	$(MODEL_CHECK) $(MESSAGES) $(MODEL_BUILD) messages_port pass $(PORT)
	$(MODEL_CHECK) $(NODE) $(MODEL_BUILD) node_loop pass
	$(MODEL_CHECK) $(NODE) $(MODEL_BUILD) node_root pass $(NODE_ROOT)

# every check is seen to fail on a deliberately wrong rule
model-faults:
	$(MODEL_CHECK) $(MESSAGES) $(MODEL_BUILD) fault_m1 "out of key order" $(ORDER) FAULT=1
	$(MODEL_CHECK) $(MESSAGES) $(MODEL_BUILD) fault_m2 "full port buffer" $(PORT) FAULT=2
	$(MODEL_CHECK) $(MESSAGES) $(MODEL_BUILD) fault_m3 "exactly one place" $(ORDER) FAULT=3
	$(MODEL_CHECK) $(MESSAGES) $(MODEL_BUILD) fault_m4 "records drain" $(ORDER) FAULT=4
	$(MODEL_CHECK) $(MESSAGES) $(MODEL_BUILD) fault_m5 "ran dry" $(PORT) FAULT=5
	$(MODEL_CHECK) $(MESSAGES) $(MODEL_BUILD) fault_m6 "exactly one place" $(SHOT) FAULT=6
	$(MODEL_CHECK) $(MESSAGES) $(MODEL_BUILD) fault_m8 "ran dry" $(PORT) FAULT=8
	$(MODEL_CHECK) $(NODE) $(MODEL_BUILD) fault_n1 "out of key order" FAULT=1
	$(MODEL_CHECK) $(NODE) $(MODEL_BUILD) fault_n2 "written while full" FAULT=2
	$(MODEL_CHECK) $(NODE) $(MODEL_BUILD) fault_n3 "ran dry" FAULT=3
	$(MODEL_CHECK) $(NODE) $(MODEL_BUILD) fault_n4 "records drain" FAULT=4
	$(MODEL_CHECK) $(NODE) $(MODEL_BUILD) fault_n5 "exactly one place" FAULT=5
	$(MODEL_CHECK) $(NODE) $(MODEL_BUILD) fault_n6 "never above a record" FAULT=6
	$(MODEL_CHECK) $(NODE) $(MODEL_BUILD) fault_n7 "out of key order" $(NODE_ROOT) FAULT=7
