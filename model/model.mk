MODEL_BUILD ?= build/model
MODEL_CHECK = MODEL_BUILD=$(MODEL_BUILD) bash model/check_model.sh

# one thread gives the shortest counterexample, and the same one on every run
MODEL_VARIANT = MODEL_THREADS=1 $(MODEL_CHECK)

.PHONY: model model-clean

model:
	$(MODEL_CHECK) model/messages.m messages pass
	$(MODEL_CHECK) model/pipeline.m pipeline pass
	$(MODEL_VARIANT) model/messages.m refusal_overtaken "older posting on its key is held by the host" HOST_HOLDS_LATER=false
	$(MODEL_VARIANT) model/messages.m hold_all "deadlock" PARTIAL_RETURNS=false
	$(MODEL_VARIANT) model/messages.m release_before_posting "posting joined the list" HOST_WAITS_ACCEPTED=false HOST_WAITS_DONE=false
	$(MODEL_VARIANT) model/messages.m posting_on_link "posting joined the list" HOST_WAITS_ACCEPTED=false
	$(MODEL_VARIANT) model/messages.m posting_behind_fetch "posting joined the list" HOST_WAITS_DONE=false
	$(MODEL_VARIANT) model/messages.m slice_count "diverted only by its own records" SECOND_SET=true COUNT_PER_SET=false
	$(MODEL_VARIANT) model/messages.m count_wrap "count never wraps" COUNT_RULE=COUNT_WRAPS
	$(MODEL_VARIANT) model/messages.m hold_headers "count never wraps" COUNT_RULE=COUNT_HOLDS_HEADERS
	$(MODEL_VARIANT) model/messages.m count_saturates "posting joined the list" COUNT_RULE=COUNT_SATURATES
	$(MODEL_VARIANT) model/messages.m divert_at_acceptance "posting joined the list" DIVERT_WHEN_RUN=false
	$(MODEL_VARIANT) model/pipeline.m select_stale "found no posting" FORWARD_ONE_AHEAD=false
	$(MODEL_VARIANT) model/pipeline.m tracker_gives_up "found no posting" OWN_UNTIL_PLACED=false

model-clean:
	rm -rf $(MODEL_BUILD)
