.PHONY: model

model:
	sh run.sh
