# Reference model and generated tables
BUILD_DIR ?= ../build/model
CXX ?= g++
CXXFLAGS ?= -std=c++17 -O2 -Wall -Wextra

SOURCES := main.cpp engine.cpp codes.cpp cycles.cpp
HEADERS := kwle_model.h tables.h

all: $(BUILD_DIR)/kwle_model

$(BUILD_DIR)/kwle_model: $(SOURCES) $(HEADERS)
	mkdir -p $(BUILD_DIR)
	$(CXX) $(CXXFLAGS) -o $@ $(SOURCES)

tables.h ../rtl/kwle_tables_pkg.sv: gen_tables.py
	python3 gen_tables.py

clean:
	rm -f $(BUILD_DIR)/kwle_model

.PHONY: all clean
