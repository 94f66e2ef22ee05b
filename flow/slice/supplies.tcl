# Cells added by repair join the supplies
global_connect
