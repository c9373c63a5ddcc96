# RTL file list: design.json's "files", else every rtl/*.v
ifneq ($(wildcard design.json),)
RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
else
RTL_FILES = $(sort $(wildcard rtl/*.v))
endif
