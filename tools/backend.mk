# commands of the lane's back end: GDS merge and layout picture

MERGE_GDS = $(or $(PYTHON_EXE),python3) scripts/merge_gds.py
PICTURE = QT_QPA_PLATFORM=offscreen openroad -no_splash -exit
