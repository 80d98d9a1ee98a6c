# Metal fill is streamed through a copy of the platform's technology whose layer map puts
# each layer's fill on the kit's fill layer. The platform sets its own file after this one
# is read, hence the override.
export USE_FILL = 1
override export KLAYOUT_TECH_FILE = $(WORK_HOME)/klayout/sky130hd.lyt
