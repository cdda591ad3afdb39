first.out: first.in
	cat first.in > $@
	echo first >> ran.log

second.out: first.out second.in
	cat $^ > $@
	echo second >> ran.log

third.out: second.out third.in
	cat $^ > $@
	echo third $(THIRD_OPTION) >> ran.log
