first.out: first.in
	cat first.in > $@

second.out: first.out second.in
	cat $^ > $@

third.out: second.out third.in
	cat $^ > $@
