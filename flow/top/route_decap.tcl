# Decap and filler cells in the spine's free rows
# The spine's cells take about 5% of its rows. Filled with filler cells alone after routing, the
# top came to 4.6 million instances and a 470 MB DEF. Decap cells of the widest kinds fill the
# rows before detailed routing, so that the router works around them, and filler cells close the
# gaps narrower than a DECAPx4.
filler_placement [concat {DECAPx10_ASAP7_75t_R DECAPx6_ASAP7_75t_R DECAPx4_ASAP7_75t_R} $::env(FILL_CELLS)]
global_connect
