# Simulator command for the own checks

# Run in four states with the cell models' specify blocks off, so that the
# kit's models give zero-delay cells. {top}, {files} and {seed} are filled in
# by scripts/simulation.py.
CHECK_SIMULATOR = poppy sim -nospecify --threads 4 --seed {seed} --top {top} -f {files}

# The hand-off constraint check times the hand-off and the flow's constraints in the layout tool, one corner a session
SDC_CHECK_TIMER = laypnr -no_splash -exit

# Clock skew and the hand-off model checks, in the layout tool's own timer. The skew report allows an SRAM clock pin no
# lag behind its bank's registers, which holds only while it times with the same extraction as the SRAM clock trims.
TIMER = laypnr -threads 2 -no_splash -exit
