release,commit,run,verdict
1.0,73b8408,release,SIGNOFF PASS (signoff 1.6d --release; run record --record: SIGNOFF PASS)
1.1,64becf8,release_1_1,SIGNOFF PASS (signoff 1.6d --release; run mends --record: SIGNOFF PASS)
