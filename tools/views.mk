# hand-off views
# The router writes them, because it alone reads its own database.
VIEWS_THREADS ?= 4
VIEWS_PNR = $(PNR_EXE) -exit -no_init -threads $(VIEWS_THREADS)
