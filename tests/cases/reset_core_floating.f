+floating=core
