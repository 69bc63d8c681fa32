# Planner engine: C++ build and its own unit and end-to-end tests
D2DPLAN_BUILD := $(BUILD)/d2dplan
D2DPLAN_JOBS ?= 2

.PHONY: d2dplan d2dplan-test

d2dplan:
	cmake -S src/d2dplan -B $(D2DPLAN_BUILD) -DCMAKE_BUILD_TYPE=Release
	cmake --build $(D2DPLAN_BUILD) -j $(D2DPLAN_JOBS)

d2dplan-test: d2dplan
	ctest --test-dir $(D2DPLAN_BUILD) --output-on-failure -j $(D2DPLAN_JOBS) $(D2DPLAN_TEST_ARGS)
