# wdf_engine
SHELL := /bin/bash

.PHONY: all
all: place

include tools/tools.mk
include flow/flow.mk
