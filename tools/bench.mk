# Tool commands of the bench runs: poppy

SIMULATOR_RANDOM_RUN := poppy sim --top {top} --threads 1 --timescale {timescale} \
  --two-state=random:{seed} --two-state-module {design} {sources} {plusargs}

.PHONY: random-start-simulator random-start-simulator-bad

# Start the design in two states from a random draw, the bench in four
random-start-simulator:
	$(RANDOM_START) --out $(RANDOM_START_BUILD)/simulator --run "$(SIMULATOR_RANDOM_RUN)"

random-start-simulator-bad:
	$(RANDOM_START) --out $(RANDOM_START_BUILD)/simulator-bad --run "$(SIMULATOR_RANDOM_RUN)" \
	  --only test=ring --plusarg +early_window --expect-failure 'in reset'
