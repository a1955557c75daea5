# Slack goal above the clock period

set slack_goal 1000.0
