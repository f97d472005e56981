# Engine top, 1 GHz grade: settings that differ from the 900 MHz grade
