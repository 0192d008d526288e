# layout stages after placement; the peak memory and wall time of each run go beside its log
backend_command = /usr/bin/time -f 'wall %e s, peak %M kB' -o $(2).time $(LAYOUT) -exit $(1) > $(2) 2>&1 \
	|| { tail -40 $(2); exit 1; }
