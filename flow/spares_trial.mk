# dmu metal-only trial on release 1.3

TRIAL := $(BUILD)/trial
TRIAL_CHECKS := frozen,antenna,routing,corners,parasitics,slack,clocks,electrical

# Reconnect spares on a scratch copy of release 1.3 and sign the copy off in part
# The trial is a record, so a sign-off FAIL leaves the make passing. Only a script error, or a sign-off that can't
# run or gives no verdict, stops it. Release 1.3 is read, never rebuilt.
.PHONY: spares-trial
# The route of a few nets needs no more than four threads.
spares-trial: LAYOUT_THREADS = 4
spares-trial:
	@test -f $(BUILD)/layout/final.odb || { echo "spares-trial: no $(BUILD)/layout/final.odb, build release 1.3 first"; exit 1; }
	@rm -rf $(TRIAL) && mkdir -p $(TRIAL)
	OUT=$(TRIAL) START_ODB=$(BUILD)/layout/final.odb $(LAYOUT_CMD) flow/spares_trial.tcl > $(TRIAL)/trial.log 2>&1 \
	    || (tail -20 $(TRIAL)/trial.log; exit 1)
	@grep -h "^trial:" $(TRIAL)/trial.log
	@{ echo "# Scratch sign-off of the metal-only trial on release 1.3, written by make spares-trial from $(SIGNOFF_CONFIG)"; \
	    echo "# The trial drives a spare flop and a long net, so it changes the function, and equivalence is not among its checks."; \
	    echo; \
	    grep -E "^(include|design) = " $(SIGNOFF_CONFIG); \
	    echo; \
	    echo "[files]"; \
	    echo 'synth = "$(SYNTH_DIR)/dmu.v"'; \
	    echo 'def = "$(TRIAL)/trial.def"'; \
	    echo; \
	    awk 'BEGIN { RS = ""; ORS = "\n\n" } /(^|\n)\[\[(mode|macro)\]\]/' $(SIGNOFF_CONFIG); \
	    echo "# Release 1.3's cells, places and fill, which a metal-only change keeps"; \
	    echo "[frozen]"; \
	    echo 'start = "$(BUILD)/layout/final.def"'; \
	    echo 'keep = ["base_layers", "pins", "outline"]'; \
	    echo 'reason = "the trial reconnects spare cells of release 1.3 in metal alone"'; \
	} > $(TRIAL)/trial.toml
	signoff run $(TRIAL)/trial.toml --only $(TRIAL_CHECKS) --out $(TRIAL)/signoff 2>&1 | tee $(TRIAL)/signoff.log; \
	    test $${PIPESTATUS[0]} -le 1 && grep -q "^SIGNOFF " $(TRIAL)/signoff.log
