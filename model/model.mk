# protocol models, run outside CI; each faulty variant must give a counterexample

MODEL_BUILD ?= build/model
MODEL_THREADS ?= 2
MODEL_TIME_LIMIT ?= 300
MODEL_RUN = MODEL_BUILD=$(MODEL_BUILD) MODEL_THREADS=$(MODEL_THREADS) \
  MODEL_TIME_LIMIT=$(MODEL_TIME_LIMIT) sh model/run_model.sh

MODEL_MESSAGES = model/salu_messages.m
MODEL_PIPELINE = model/salu_pipeline.m

.PHONY: model model-messages model-pipeline
.PHONY: model-faults $(addprefix model-fault-,messages-reset-credits \
  messages-early-release messages-gated-line messages-reset-skew \
  pipeline-control-no-block pipeline-arrival-release pipeline-gated-line \
  pipeline-clear-early pipeline-commit-late pipeline-credit-collision)

model: model-messages model-pipeline

model-messages:
	$(MODEL_RUN) $(MODEL_MESSAGES) salu_messages pass

model-pipeline:
	$(MODEL_RUN) $(MODEL_PIPELINE) salu_pipeline pass

model-faults: model-fault-messages-reset-credits model-fault-messages-early-release \
  model-fault-messages-gated-line model-fault-messages-reset-skew \
  model-fault-pipeline-control-no-block model-fault-pipeline-arrival-release \
  model-fault-pipeline-gated-line model-fault-pipeline-clear-early \
  model-fault-pipeline-commit-late model-fault-pipeline-credit-collision

# message model variants

model-fault-messages-reset-credits:
	$(MODEL_RUN) $(MODEL_MESSAGES) messages_reset_credits fail FAULT_RESET_CREDITS=true

model-fault-messages-early-release:
	$(MODEL_RUN) $(MODEL_MESSAGES) messages_early_release fail FAULT_EARLY_RELEASE=true

model-fault-messages-gated-line:
	$(MODEL_RUN) $(MODEL_MESSAGES) messages_gated_line fail FAULT_GATED_LINE=true

model-fault-messages-reset-skew:
	$(MODEL_RUN) $(MODEL_MESSAGES) messages_reset_skew fail FAULT_RESET_SKEW=true

# pipeline model variants

model-fault-pipeline-control-no-block:
	$(MODEL_RUN) $(MODEL_PIPELINE) pipeline_control_no_block fail FAULT_CONTROL_NO_BLOCK=true

model-fault-pipeline-arrival-release:
	$(MODEL_RUN) $(MODEL_PIPELINE) pipeline_arrival_release fail FAULT_ARRIVAL_RELEASE=true

model-fault-pipeline-gated-line:
	$(MODEL_RUN) $(MODEL_PIPELINE) pipeline_gated_line fail FAULT_GATED_LINE=true

model-fault-pipeline-clear-early:
	$(MODEL_RUN) $(MODEL_PIPELINE) pipeline_clear_early fail FAULT_CLEAR_EARLY=true

model-fault-pipeline-commit-late:
	$(MODEL_RUN) $(MODEL_PIPELINE) pipeline_commit_late fail FAULT_COMMIT_LATE=true

# with three entries the credits owed after a reset are all back before the
# first grant reaches E1, so this variant runs with five
model-fault-pipeline-credit-collision:
	$(MODEL_RUN) $(MODEL_PIPELINE) pipeline_credit_collision fail FAULT_CREDIT_COLLISION=true ENTRIES=5
