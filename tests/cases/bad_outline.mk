# Outline whose synthesized area fills only a third of the core
SYNTH_CELL_AREA = 2000.0
SYNTH_MACRO_AREA = 7116.0
