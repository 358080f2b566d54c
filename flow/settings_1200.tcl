# Falakro-AGG flow settings of the 1.2 GHz grade, read after the shared ones, which they override
